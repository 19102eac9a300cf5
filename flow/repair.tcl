# Sacile-FID timing repair after the clock tree

source flow/settings.tcl
read_corner_views
read_db $build/cts.odb

# Read every mode with the tree built
# The port budgets now count from the mean arrival at the registers in each mode.
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report before repair
report_scenes cts

# Repair limits, then setup and hold at SS and FF in every mode
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# Hold buffers come after the first limit repair; one drove 0.322 ns against the 0.32 ns
# slew limit at sign-off, so the limits are repaired again with a margin.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

# Save the repaired design
write_db $build/repair.odb
write_def $build/repair.def

# Report each mode and corner
estimate_parasitics -placement
report_scenes repair
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/repair_hold.rpt
