# Sacile-FID placement repair and legalization

source flow/settings.tcl
read_views
read_db $build/global_place.odb
set block [ord::get_db_block]
read_sdc $main_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQ* *xp*_ASAP7* *x1p*_ASAP7* ICG* SDFL* DHL*}

# Give every input port a buffer of its own
buffer_input_ports
place_port_buffers
place_output_drivers

# Buffer the wide nets and legalize
# scan_en reaches every scan flop and the reset synchronizer output every core flop.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in rate A with ideal clocks
# At 850 MHz the placed netlist misses by up to 40 ps on wires that synthesis did not see.
# The repair may swap thresholds, which costs no area, besides sizing and buffering.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Repair the limits again after the setup repair's changes
repair_design
place_port_buffers
place_output_drivers
detailed_placement
check_placement -verbose

# Save the placed design
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# Report placed timing in rate A
# Clocks are still ideal; the scan flops, clock gates, 5% OCV and 3% uncertainty are in.
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $build/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold.rpt
