# Sacile-FID constraints, scan capture
# Times in ps and loads in fF, the units of the ASAP7 Liberty. This mode is timed by the
# project's own capture check, not by sign-off.

# Scan clock
# scan_clk reaches the register tree through its own scan mux and the core tree through
# the core scan mux, some 200 ps later.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Capture
# scan_mode high selects scan_clk at both scan muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en low takes each flop's functional input, so register-domain flops launch into core flops.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays take 10% each way.
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Rate register
# In capture the core's rate register takes its functional input from the mux enables,
# which are off the chains and clocked by clk_a and clk_b. The rate clocks run freely in
# test and have no timing relation to scan_clk, so this mode defines no clock for them
# and the paths are false. The enables move only after the rate select does, so a pattern
# that keeps the select steady captures a steady value, and any other must take the rate
# register's captured value as unknown.
set_false_path -from [get_cells {u_clock_mux.enable_a* u_clock_mux.enable_b*}] -to [get_cells u_registers.u_rate_register.rate*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
