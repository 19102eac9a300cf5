# Sacile-FID row fill

source flow/settings.tcl
read_views
read_db $build/antenna.odb

# Fill every gap in the rows
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

# Save the filled design
write_db $build/fill.odb
