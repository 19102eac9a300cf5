# Sacile-FID timing ECO on the routed design

source flow/settings.tcl
read_corner_views
read_db $build/route.odb
read_guides $build/groute.guide
set ::clock_tree_built 1
read_modes
set_wire_values
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_propagated_clock [all_clocks]

# Time every mode and corner on the extracted wires
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN raise the aim, to try the repair on a design
# that meets timing; the flow leaves them unset.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_scenes eco
set misses 0
foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < $eco_setup_margin} { incr misses }
    if {[worst_slack -min -scene $name] < $eco_hold_margin} { incr misses }
}

# Keep the routed design where every scene meets its aim
if {$misses == 0} {
    puts "eco: no setup or hold miss on the extracted wires, design unchanged"
    write_db $build/eco.odb
    exit
}
puts "eco: $misses scene checks miss, repairing"

# Note each cell's master, to find what the repair changes
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires and place the changes
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Take the wires off every net of a new or changed cell
set changed_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed_nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $build/eco_drc.rpt
puts "eco: [finish_route] markers left"

# Save the repaired design and time it again
write_db $build/eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_scenes eco
