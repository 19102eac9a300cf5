# Sacile-FID constraints, scan shift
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

# Scan clock
# scan_clk reaches the core tree and the register tree through their scan muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Rate clocks
# They keep running in test and clock only the mux's enable and synchronizer flops.
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
set_clock_uncertainty -setup [expr {$clk_a_period * 3 / 100.0}] [get_clocks clk_a]
set_clock_uncertainty -hold 10 [get_clocks clk_a]

create_clock -name clk_b -period 1600 [get_ports clk_b]
set_clock_uncertainty -setup 48 [get_clocks clk_b]
set_clock_uncertainty -hold 10 [get_clocks clk_b]

# Test mode
# scan_mode high selects scan_clk at both scan muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Mux outputs
# Both rate clocks still reach the A/B join in test, so its 560 ps bound holds here too,
# and at the scan mux, which passes scan_clk.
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

# Ports
# Every data port, the resets included, is timed against scan_clk at 40% of its period.
# scan_en takes no case here, since it switches between shift and capture, so its paths
# to every scan flop's SE and every clock gate's test enable are timed with the rest.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*] scan_en rst_n reg_rst_n}]
set outputs [all_outputs]
set_input_delay {*}$scan_clock -max 4000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max 4000 $outputs
set_output_delay {*}$scan_clock -min 0 $outputs

# Rate select into clk_a and clk_b
# The select register runs on scan_clk here and is still read by the mux's synchronizers.
set rate_select [get_cells u_reg_port.rate_select*]
set_max_delay $clk_a_period -ignore_clock_latency -from $rate_select -to [get_clocks clk_a]
set_false_path -hold -from $rate_select -to [get_clocks clk_a]
set_max_delay 1600 -ignore_clock_latency -from $rate_select -to [get_clocks clk_b]
set_false_path -hold -from $rate_select -to [get_clocks clk_b]

# Mux enables
# Each side's enable is read through a synchronizer in the other rate clock.
set enable_a [get_cells u_clock_mux.enable_a*]
set enable_b [get_cells u_clock_mux.enable_b*]
set_max_delay $clk_a_period -ignore_clock_latency -from $enable_a -to [get_clocks clk_b]
set_false_path -hold -from $enable_a -to [get_clocks clk_b]
set_max_delay $clk_a_period -ignore_clock_latency -from $enable_b -to [get_clocks clk_a]
set_false_path -hold -from $enable_b -to [get_clocks clk_a]

# Rate register
# The core's rate register takes both enables on a capture edge, with scan_en low. They
# run on clk_a and clk_b, which have no timing relation to scan_clk, so a pattern that
# keeps the rate select steady captures a steady value and any other must mask it. Both
# paths are crossings: false for hold, with a bound of one clk_a cycle for setup.
set rate_register [get_cells u_registers.u_rate_register.rate*]
set_max_delay $clk_a_period -ignore_clock_latency -from [list $enable_a $enable_b] -to $rate_register
set_false_path -hold -from [list $enable_a $enable_b] -to $rate_register

# Power-on reset into the mux
# Both resets low together clear the mux flops, with the synchronizers bypassed in test.
# The ports already carry the tester's 4 ns budget here, so the bound is that budget
# plus one cycle of each rate clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay [expr {4000 + $clk_a_period}] -ignore_clock_latency -from $resets -to [get_clocks clk_a]
set_false_path -hold -from $resets -to [get_clocks clk_a]
set_max_delay 5600 -ignore_clock_latency -from $resets -to [get_clocks clk_b]
set_false_path -hold -from $resets -to [get_clocks clk_b]
