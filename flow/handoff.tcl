# Sacile-FID hand-off views

source flow/settings.tcl
set out $build/handoff
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef

# Write the abstract
# The abstract blocks each layer over the whole box, so the blockages are cut back to
# the L, which leaves the notch to the clock-generation block. They keep the notch's
# routing obstructions' edge, half a row above the notch, where the rails end.
if {$::env(HANDOFF_VIEW) eq "abstract"} {
    read_db $build/final.odb
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set notch [[lindex [$block getObstructions] 0] getBBox]
    set notch_x [expr {[$notch xMin] / $microns}]
    set notch_y [expr {[$notch yMin] / $microns}]
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set input [open $lef]
    set text [read $input]
    close $input
    set die_box {RECT  0 0 (\S+) (\S+) ;}
    set l_boxes "RECT  0 0 \\1 $notch_y ;\n     RECT  0 $notch_y $notch_x \\2 ;"
    set cut [regsub -all $die_box $text $l_boxes text]
    if {$cut == 0} {
        error "handoff: the abstract has no die-wide blockage to cut back"
    }
    set output [open $lef w]
    puts -nonewline $output $text
    close $output
    puts "handoff: abstract blocked over the L on $cut layers, notch from ($notch_x, $notch_y)"
    exit
}

# Read one corner's cells only
# With both corners loaded, the fast model would take the slow clock-to-output delays.
set view_name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set period $::env(CLK_A_PERIOD)
if {$corner eq "ss"} {
    set libs $slow_libs
} else {
    set libs $fast_libs
}
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb
set ::clock_tree_built 1

# Take the mode's constraints without the input drivers
# write_timing_model would count the driving cell into every arc from an input. Each
# run writes its own copy, since the runs of one mode go side by side.
set source_sdc [dict get $mode_sdc $mode]
set view_sdc $build/handoff_${view_name}_${mode}_${corner}.sdc
set input [open $source_sdc]
set output [open $view_sdc w]
set drivers {}
foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
        lappend drivers $line
    } else {
        puts $output $line
    }
}
close $input
close $output
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Check the rate A period
set clock_period [get_property [get_clocks clk_a] period]
if {abs($clock_period - $period) > 0.001} {
    error [format "handoff: clk_a has a period of %.1f ps, not %s ps" $clock_period $period]
}

# Time on the extracted wires
read_spef $build/final.spef
report_tns
report_wns
report_tns -min

# Write the timing model
write_timing_model -library_name ${view_name}_${mode}_${corner} $out/${view_name}_${mode}_${corner}.lib

# Write the mode's constraints with their budgets resolved, and the drivers put back
if {$corner eq "ss"} {
    set written $out/${view_name}_${mode}.sdc
    write_sdc -map_hpins -digits 3 $written
    set output [open $written a]
    puts $output "\n# Input drivers"
    foreach line $drivers { puts $output $line }
    close $output
}

# Report the slacks with the input drivers put back
# Without them the inputs switch at once, and hold from the stream and scan inputs reads
# worse than the block's own.
foreach line $drivers { eval $line }
puts [format "handoff: %s %s %s at clk_a %s ps, worst setup slack %.1f ps, hold %.1f ps" \
    $view_name $mode $corner $period [worst_slack -max] [worst_slack -min]]
puts "handoff: $view_name $mode $corner written"
