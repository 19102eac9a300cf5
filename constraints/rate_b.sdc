# Sacile-FID constraints, rate B
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# Rate A period
# CLK_A_PERIOD gives the clk_a period in ps: 1250 at 800 MHz, 1176 in the 850 MHz grade.
# Each sign-off configuration sets it in its modes' variables, and the flow sets it for
# synthesis and layout. It sets the clk_a clock, its 3% setup uncertainty and every bound
# below that is written as one clk_a cycle.
if {[info exists ::CLK_A_PERIOD]} {
    set clk_a_period $::CLK_A_PERIOD
} else {
    set clk_a_period $::env(CLK_A_PERIOD)
}

# Rate clocks
# clk_b drives the core through the mux; clk_a still clocks the mux's own flops.
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
set_clock_uncertainty -setup [expr {$clk_a_period * 3 / 100.0}] [get_clocks clk_a]
set_clock_uncertainty -hold 10 [get_clocks clk_a]

create_clock -name clk_b -period 1600 [get_ports clk_b]
set_clock_uncertainty -setup 48 [get_clocks clk_b]
set_clock_uncertainty -hold 10 [get_clocks clk_b]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Functional mode
# scan_mode low selects the rate clock at both scan muxes and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low closes the test enables of the clock gates and the scan inputs of the flops.
set_case_analysis 0 [get_ports scan_en]
# The mux passes B: the gated A clock is held low at the join, as the interlock keeps enable_a low.
set_case_analysis 0 [get_pins u_clock_mux.u_join/A]

# Mux outputs
# No core clock pulse may be shorter than 560 ps through a rate switch, at the A/B
# join and at the scan mux behind it.
set_min_pulse_width 560 [get_pins {u_clock_mux.u_join/Y u_clock_mux.u_scan_select.u_select/Y}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays take 10% each way.
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Symbol stream
# Budgets count from the mean clock arrival at the core registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_b]
set_input_delay {*}$core_clock -max 640 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$core_clock -max 800 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Register port
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# The chains start and end on core flops, so the ports are timed against the core clock.
set_input_delay {*}$core_clock -max 640 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Scan hops between the trees
# Each lockup latch passes shift data from a flop of one tree to a flop of the other. The
# path only shifts in scan_shift, where both trees carry scan_clk and it is timed in full.
# Here it crosses between unrelated clocks, so it keeps a bound of one core cycle.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay 1600 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# Rate select into clk_a and clk_b
# The select is a reg_clk register read by the mux's two-flop synchronizers. The bound
# keeps their copies within one destination cycle of each other.
set rate_select [get_cells u_reg_port.rate_select*]
set_max_delay $clk_a_period -ignore_clock_latency -from $rate_select -to [get_clocks clk_a]
set_false_path -hold -from $rate_select -to [get_clocks clk_a]
set_max_delay 1600 -ignore_clock_latency -from $rate_select -to [get_clocks clk_b]
set_false_path -hold -from $rate_select -to [get_clocks clk_b]

# Mux enables
# Each side's enable is read through a synchronizer in the other rate clock, so that a
# side rises only once the other is seen low. The bound keeps that hand-over within a cycle.
set enable_a [get_cells u_clock_mux.enable_a*]
set enable_b [get_cells u_clock_mux.enable_b*]
set_max_delay $clk_a_period -ignore_clock_latency -from $enable_a -to [get_clocks clk_b]
set_false_path -hold -from $enable_a -to [get_clocks clk_b]
set_max_delay $clk_a_period -ignore_clock_latency -from $enable_b -to [get_clocks clk_a]
set_false_path -hold -from $enable_b -to [get_clocks clk_a]

# Rate register
# The core's rate register follows both enables through its AOI21. The same-clock enable,
# enable_b, is launched at the pin and the register is clocked through the tree, so
# its hold check fails by most of the insertion delay. That path is false for hold: the
# clock gate latched the enable low before the edge that raises it, so that edge never
# reaches the core, and on the old side's last edge, which comes after the enable falls,
# the AOI21's other inputs hold its output whatever the enable. The switch simulation
# asserts both, and the gate's inputs, at every edge of each source. Setup keeps a bound
# of one core cycle. The other side's enable is a crossing, bounded above.
set rate_register [get_cells u_registers.u_rate_register.rate*]
set_max_delay 1600 -ignore_clock_latency -from $enable_b -to $rate_register
set_false_path -hold -from $enable_b -to $rate_register

# Register bridge, register side to core
# The request is synchronized in the core. The held write, address and data are stable
# from before the request rises until the answer, and are taken only behind the
# synchronized request, so one core cycle bounds their skew.
set bridge_to_core [get_cells {u_reg_bridge.request* u_reg_bridge.hold_*}]
set_max_delay 1600 -ignore_clock_latency -from $bridge_to_core -to [get_clocks clk_b]
set_false_path -hold -from $bridge_to_core -to [get_clocks clk_b]

# Register bridge, core to register side
# served and answer are synchronized into reg_clk. The read data is held from the access
# until the request falls and is taken only behind the synchronized answer.
set bridge_to_register [get_cells {u_reg_bridge.served* u_reg_bridge.answer* u_reg_bridge.read_hold*}]
set_max_delay 1600 -ignore_clock_latency -from $bridge_to_register -to [get_clocks reg_clk]
set_false_path -hold -from $bridge_to_register -to [get_clocks reg_clk]

# Resets
# Both resets assert asynchronously and are released by synchronizers in each domain that
# they reach (the power-on reset, both low together, also in clk_a and clk_b). The bound
# keeps the release within one cycle of each synchronizer's clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay $clk_a_period -ignore_clock_latency -from $resets -to [get_clocks clk_a]
set_max_delay 1600 -ignore_clock_latency -from $resets -to [get_clocks clk_b]
set_max_delay 10000 -ignore_clock_latency -from $resets -to [get_clocks reg_clk]
set_false_path -hold -from $resets
