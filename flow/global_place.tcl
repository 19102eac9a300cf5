# Sacile-FID global placement and scan stitching

source flow/settings.tcl
read_views
read_db $build/floorplan.odb
read_sdc $main_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQ* *xp*_ASAP7* *x1p*_ASAP7* ICG* SDFL* DHL*}

# Spread the cells for timing
# The density sits a little above the target utilization so that the correlator's
# clusters stay compact; the rest of the free area is left to repair and the tree.
global_placement -timing_driven -density 0.62 -random_seed 1

# Add the spare cells
source flow/spares.tcl

# Stitch the chains by location
source flow/scan_stitch.tcl

# Save the globally placed design
write_db $build/global_place.odb
write_def $build/global_place.def
