# Sacile-FID antenna check and repair

source flow/settings.tcl
read_views
read_db $build/eco.odb

# Repair antennas and route the repairs
# The kit's LEF gives no antenna rules, so both steps are expected to find nothing.
set violations [check_antennas -report_file $build/antenna.rpt]
puts "antenna: $violations nets over the antenna rules after routing"
if {$violations} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer
    set violations [check_antennas -report_file $build/antenna.rpt]
    puts "antenna: $violations nets over the antenna rules after repair"
}

# Save the repaired design
write_db $build/antenna.odb
