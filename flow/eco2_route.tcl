# Sacile-FID ECO 2 routing session

source flow/settings.tcl
read_views
read_def $::env(ECO_START)/final.def
set block [ord::get_db_block]

# Change the netlist
source flow/eco_edit.tcl
source flow/eco2_netlist.tcl
set changed [dict keys $::eco_changed]
puts "eco2_route: [llength $changed] nets changed: [join [lsort $changed] {, }]"

# Hold every other net as special wiring
# The router moves neighbours and clock trunks of any regular net, whatever its wire type,
# so each kept net's shapes become special wires, which it only routes around.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::eco_changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2_route: $held nets held as special wiring"

# Take the changed nets' old wiring off
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Route the changed nets on M2 to M4
# M5 to M7 carry the clock trunks and stay as the base has them.
set eco_layers M2-M4
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] -top_routing_layer [lindex [split $eco_layers -] 1] \
    -output_drc $build/eco2_route_drc.rpt
puts "eco2_route: [finish_route] markers left"

# Save the changed nets' wiring for the splice
set file [open $build/eco2_nets.txt w]
foreach name [lsort $changed] { puts $file $name }
close $file

# List the spares in use
set file [open $build/spares_used.txt w]
foreach name [lsort [dict keys $::eco_insts]] {
    if {[string match spare_* $name]} { puts $file $name }
}
close $file
write_def $build/eco2_route.def
