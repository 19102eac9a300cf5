# Sacile-FID final database and reports

source flow/settings.tcl
read_corner_views
read_db $build/fill.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# Save the final database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the parasitics and time on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Report each mode and corner on the extracted wires
report_scenes final
report_tns
report_tns -min
report_design_area
report_clock_skew
report_clock_latency
source flow/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final_hold.rpt

# Check the wiring and the rules
puts "final: [check_wiring] wiring faults"
detailed_route -check_only -output_drc $build/final_drc.rpt
