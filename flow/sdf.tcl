# Sacile-FID delays for the timed simulation

source flow/settings.tcl
set corner $::env(SDF_CORNER)

# Read one corner's cell views only
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
if {$corner eq "ss"} {
    set libs $slow_libs
} else {
    set libs $fast_libs
}
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb
set ::clock_tree_built 1

# Take the rate A constraints without the case on the join
# The simulation runs both rate clocks through the join, so both of its inputs need
# their delays in the file.
set mode rate_a
set source_sdc [dict get $mode_sdc $mode]
set sdf_sdc $build/sdf_${mode}_${corner}.sdc
set input [open $source_sdc]
set output [open $sdf_sdc w]
foreach line [split [read $input] "\n"] {
    if {![string match "set_case_analysis * u_clock_mux.u_join/*" $line]} {
        puts $output $line
    }
}
close $input
close $output
read_sdc $sdf_sdc
set_propagated_clock [all_clocks]

# Write the delays on the extracted wires
# Arcs from the case constants and the asynchronous set and reset pins are left out of
# timing, so they are computed for the file alone, to give those pins real delays.
read_spef $build/final.spef
set sdf $build/final_$corner.sdf
write_sdf -digits 3 -compute_unused_arcs $sdf
puts "sdf: $mode $corner written to $sdf"
