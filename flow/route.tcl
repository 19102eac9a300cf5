# Sacile-FID detailed route

source flow/settings.tcl
read_corner_views
read_db $build/groute.odb
read_guides $build/groute.guide
set ::clock_tree_built 1
read_modes
set_wire_values
set_propagated_clock [all_clocks]

# Route on M1 to M7
# M1 serves only the way into the cell pins; nothing goes above M7.
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $build/route_drc.rpt

# Mend the markers and wire rings that the route leaves
puts "route: [finish_route] markers left"

# Save the routed design
write_db $build/route.odb
write_def $build/route.def
