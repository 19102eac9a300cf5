# Sacile-FID clock arrival after extraction, from the final database or from its DEF
# CLOCK_SOURCE=db reads the final database as the flow wrote it; CLOCK_SOURCE=def reads the
# final DEF into a fresh database, as an ECO's final stage does with its spliced DEF. Both
# extract with the same rules and report clk_a's late arrival at SS in rate_a at every
# 25th core register, and the resistor count of the core tree's root net.

source flow/settings.tcl
read_corner_views
set source $::env(CLOCK_SOURCE)
if {$source eq "db"} {
    read_db $build/final.odb
} elseif {$source eq "def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    read_def $build/final.def
} else {
    error "clock_extraction: CLOCK_SOURCE is db or def, not $source"
}
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set spef $build/clock_extraction_$source.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Early and late arrival of a clock's rising edge at a pin, as flow/clock_report.tcl reads it
proc clock_arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        return [list $early $late]
    }
    return {}
}

set_mode rate_a
set count 0
set sum 0.0
set worst 0.0
set index 0
foreach pin [all_registers -rise_clock clk_a -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    if {[string match u_clock_mux.* $name] || ![regexp {^(SDFH|DFF)} $cell]} continue
    if {[incr index] % 25} continue
    set arrival [clock_arrival $pin clk_a ss]
    if {![llength $arrival]} { error "clock_extraction: no clk_a arrival at $name" }
    set late [lindex $arrival 1]
    incr count
    set sum [expr {$sum + $late}]
    if {$late > $worst} { set worst $late }
}
if {$count == 0} { error "clock_extraction: no core register timed" }

# Resistors of the root net in the written parasitics
# The root net is the output of the one buffer behind the scan mux, as the clock tree
# script leaves it; its name follows the tree builder's numbering, so it is found by query.
set block [ord::get_db_block]
set mux_net [[[$block findInst $core_clock_root] findITerm Y] getNet]
set root_loads {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads [$iterm getInst] }
}
if {[llength $root_loads] != 1} { error "clock_extraction: the scan mux drives [llength $root_loads] cells, not one root buffer" }
set root [[[[lindex $root_loads 0] findITerm Y] getNet] getName]
# The parasitics escape the hierarchy's dots and brackets in names.
set spef_root [string map {. \\. \[ \\[ \] \\]} $root]
set input [open $spef]
set index_of_root ""
set resistors 0
set in_net 0
set in_res 0
while {[gets $input line] >= 0} {
    set fields [split $line " "]
    if {$index_of_root eq "" && [llength $fields] == 2 && [lindex $fields 1] eq $spef_root} {
        set index_of_root [lindex $fields 0]
    } elseif {$index_of_root ne "" && [string match "*D_NET $index_of_root *" $line]} {
        set in_net 1
    } elseif {$in_net && $line eq "*RES"} {
        set in_res 1
    } elseif {$in_net && [string match "*END*" $line]} {
        break
    } elseif {$in_res && [llength $line] == 4} {
        incr resistors
    }
}
close $input
if {$resistors == 0} { error "clock_extraction: no resistors of $root in $spef" }
file delete $spef

puts [format "clock_extraction: %s: clk_a late arrival at SS over %d core registers, mean %.1f ps, latest %.1f ps; %d resistors on %s" \
    $source $count [expr {$sum / $count}] $worst $resistors $root]
