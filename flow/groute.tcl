# Sacile-FID global route and repair

source flow/settings.tcl
read_corner_views
read_db $build/repair.odb
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_propagated_clock [all_clocks]

# Route on the gcell grid
# The lower layers carry the pin access of 70,000 cells, so they give up a share of
# their tracks to the detailed router.
set_global_routing_layer_adjustment M2-M3 [expr {$route_adjustment + 0.1}]
set_global_routing_layer_adjustment M4-M7 $route_adjustment
global_route -verbose -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_scenes groute

# Repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin $hold_margin
# Hold buffers come after the first limit repair; one drove 0.322 ns against the 0.32 ns
# slew limit at sign-off, so the limits are repaired again with a margin. The timer gives
# a net under case analysis no slew, so scan_en is freed in rate A for this repair: a
# BUFx2 that the setup repair left on it drove 41 fF, 0.35 ns at sign-off.
set_mode [lindex $mode_sdc 0]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
buffer_input_ports
place_port_buffers
place_output_drivers
detailed_placement
check_placement
global_route -end_incremental

# Save the routed design and its guides
write_db $build/groute.odb
write_guides $build/groute.guide
write_def $build/groute.def

# Report each mode and corner on the routes
estimate_parasitics -global_routing
report_scenes groute
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/groute_hold.rpt
