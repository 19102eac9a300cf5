# Sacile-FID detailed route

source flow/settings.tcl
read_corner_views
read_db $build/groute.odb
read_guides $build/groute.guide
set ::clock_tree_built 1
read_modes
set_wire_values
set_propagated_clock [all_clocks]

# Route on M2 to M7, into the cells' M1 pins by V1
# Wires that the router drew on M1 widened the cells' M1 around their own V0 cuts, which
# broke V0.M1.AUX.3 at sign-off, so M1 holds only the cells' pins. Nothing goes above M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $build/route_drc.rpt

# Mend the markers and wire rings that the route leaves
puts "route: [finish_route] markers left"

# Save the routed design
write_db $build/route.odb
write_def $build/route.def
