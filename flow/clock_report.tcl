# Sacile-FID clock arrival report

# Early and late arrival of a clock's rising edge at a pin, or nothing
proc clock_arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        return [list $early $late]
    }
    return {}
}

# Write the clock arrival at every core register, pin to flop, in each rate mode
# The mux's own flops, the lockup latches and the SRAMs are left out: the targets are
# set for the registers behind the core scan mux.
set report [open $build/clock_tree.rpt w]
puts $report "mode\tclock\tscene\tpin\tearly_ps\tlate_ps"
foreach {mode clock} {rate_a clk_a rate_b clk_b} {
    set_mode $mode
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [$pin instance] ref_name]
        if {[string match u_clock_mux.* $name] || ![regexp {^(SDFH|DFF)} $cell]} continue
        foreach scene [mode_scenes $mode] {
            set arrival [clock_arrival $pin $clock $scene]
            if {[llength $arrival]} { puts $report "$mode\t$clock\t$scene\t$name\t[join $arrival \t]" }
        }
    }
}
close $report

# Compare the two rate inputs of the join, each in its own mode
foreach {mode clock pin} {rate_a clk_a u_clock_mux.u_join/A rate_b clk_b u_clock_mux.u_join/B} {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
        puts "clock_report: $mode $scene $pin arrives at [join [clock_arrival [get_pins $pin] $clock $scene] :] ps"
    }
}
set_mode [lindex $mode_sdc 0]
