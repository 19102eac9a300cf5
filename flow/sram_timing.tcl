# Sacile-FID SRAM clock and path report
# For each macro, in rate_a and rate_b at SS and FF: the clock arrival at its clock pin
# against the clock pins of the flops that launch its inputs and of the flops that take its
# read word, the worst setup and hold slack into its inputs and out of its read word, and
# the worst setup and hold slack at its clock gate's enable.

source flow/settings.tcl
read_corner_views
read_db $build/final.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Read the rise arrival of a clock pin, early and late
proc clock_arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        return [list $early $late]
    }
    error "sram_timing: no $clock arrival at [get_full_name $pin] in $scene"
}

# Give the worst slack of the paths that a report_checks call finds
proc worst_slack {scene delay args} {
    with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000 {*}$args }
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "sram_timing: no path in $scene for $args" }
    return $worst
}

# Sum up the clock arrivals of a set of flop clock pins
proc arrival_range {pins clock scene column} {
    set values {}
    foreach pin $pins {
        lappend values [lindex [clock_arrival $pin $clock $scene] $column]
    }
    if {![llength $values]} { error "sram_timing: no flop clock pins in $scene" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]
}

# Find each macro's launching and capturing flops
set macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] { get_full_name $cell }]]
if {[llength $macros] != 8} { error "sram_timing: found [llength $macros] SRAMs, not 8" }
foreach macro $macros {
    set inputs [get_pins -filter "direction == input && name != clk" $macro/*]
    set outputs [get_pins $macro/rd_out*]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [$pin instance]
        if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend launch [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    set capture {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [$pin instance]
        if {[get_property $cell is_sequential]} { lappend capture [get_pins -of_objects $cell -filter "name == CLK"] }
    }
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $macro/clk]] -filter "direction == output"]]
    if {![string match ICG* [get_property $gate ref_name]]} { error "sram_timing: $macro is not clocked through a clock gate" }
    dict set flops $macro [list [lsort -unique $launch] [lsort -unique $capture] $inputs $outputs [get_pins [get_full_name $gate]/ENA]]
}

# Report each mode and corner
# Late arrival at SS, where setup is judged, and early at FF, where hold is tightest.
puts "sram_timing: mode corner macro | clock pin | launch flops min mean max (count) | read flops min mean max (count) | write setup hold | read setup hold | gate enable setup hold"
foreach {mode clock} {rate_a clk_a rate_b clk_b} {
    set_mode $mode
    foreach scene [mode_scenes $mode] corner {ss ff} {
        set column [expr {$corner eq "ss" ? 1 : 0}]
        foreach macro $macros {
            lassign [dict get $flops $macro] launch capture inputs outputs enable
            set pin [lindex [clock_arrival [get_pins $macro/clk] $clock $scene] $column]
            lassign [arrival_range $launch $clock $scene $column] launch_min launch_mean launch_max launch_count
            lassign [arrival_range $capture $clock $scene $column] capture_min capture_mean capture_max capture_count
            set write_setup [worst_slack $scene max -to $inputs]
            set write_hold [worst_slack $scene min -to $inputs]
            set read_setup [worst_slack $scene max -through $outputs]
            set read_hold [worst_slack $scene min -through $outputs]
            set enable_setup [worst_slack $scene max -to $enable]
            set enable_hold [worst_slack $scene min -to $enable]
            regsub {^u_frame_buffer.g_bank\\?\[(\d)\\?\].*} $macro {bank \1} bank
            puts [format "sram_timing: %s %s %s | %.1f | %.1f %.1f %.1f (%d) | %.1f %.1f %.1f (%d) | %.1f %.1f | %.1f %.1f | %.1f %.1f" \
                $mode $corner $bank $pin $launch_min $launch_mean $launch_max $launch_count \
                $capture_min $capture_mean $capture_max $capture_count $write_setup $write_hold $read_setup $read_hold $enable_setup $enable_hold]
        }
    }
}
