# Sacile-FID port timing of the routed block

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view_name $::env(CHECK_NAME)
set out $build/handoff_check
set table $out/block_${view_name}_${mode}_${corner}.tsv
file mkdir $out
file delete $table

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

# Time the mode on the extracted wires
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $build/final.spef
relate_ports_to_clocks

# Write the figures of every port
set figures [port_figures [get_ports *]]
set output [open $table w]
foreach figure $figures { puts $output [join $figure "\t"] }
close $output
puts "port_timing: $view_name $mode $corner at clk_a [format %.1f [get_property [get_clocks clk_a] period]] ps, [llength $figures] figures of [llength [get_ports *]] ports"
