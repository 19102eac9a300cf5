# Sacile-FID pulse widths at the clock mux outputs

source flow/settings.tcl
set mode $::env(PULSE_MODE)
set corner $::env(PULSE_CORNER)
set period_a $::env(CLK_A_PERIOD)
set sdc [dict get $mode_sdc $mode]
if {[info exists ::env(PULSE_SDC)]} {
    set sdc $::env(PULSE_SDC)
}
set failures 0

proc fail {text} {
    puts "pulse_width: FAIL $::mode $::corner clk_a $::period_a ps $text"
    incr ::failures
}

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
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Take the bounds from the constraints
# The timer checks set_min_pulse_width only at register clock pins, so each pin that the
# constraints name is measured here from its clock arrivals.
set bounds {}
set input [open $sdc]
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_min_pulse_width\s+([0-9.]+)\s+\[get_pins\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
        foreach name $names { dict set bounds $name $value }
    }
}
close $input
if {[dict size $bounds] == 0} {
    fail "no set_min_pulse_width on pins in $sdc"
}

# Give the arrivals of one edge at a pin
proc arrival {pin side edge} {
    set value [get_property $pin arrival_${side}_${edge}]
    if {![string is double -strict $value]} {
        fail "no $side $edge arrival at [get_full_name $pin]"
        return 0.0
    }
    return $value
}

# Measure each pin for each clock that reaches it
# Where two clocks meet at a cell, the other inputs' arcs are disabled while one is measured.
# The open edge takes its late arrival and the close edge its early one, without credit for
# the shared path, so the figure is a lower bound.
dict for {name required} $bounds {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "no pin $name"
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        fail "no clock reaches $name"
        continue
    }
    set cell [get_cells -of_objects $pin]
    set output [get_property $pin lib_pin_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach clock $clocks {
        set disabled {}
        if {[llength $clocks] > 1} {
            foreach input_pin $inputs {
                if {[lsearch -exact [lmap c [get_property $input_pin clocks] {get_name $c}] [get_name $clock]] < 0} {
                    set from [get_property $input_pin lib_pin_name]
                    set_disable_timing -from $from -to $output $cell
                    lappend disabled $from
                }
            }
        }
        set period [get_property $clock period]
        set waveform [$clock waveform]
        set high_time [expr {[lindex $waveform 1] - [lindex $waveform 0]}]
        set low_time [expr {$period - $high_time}]
        set high [expr {$high_time + [arrival $pin min fall] - [arrival $pin max rise]}]
        set low [expr {$low_time + [arrival $pin min rise] - [arrival $pin max fall]}]
        foreach {phase width} [list high $high low $low] {
            set slack [expr {$width - $required}]
            puts [format "pulse_width: %s %s clk_a %s ps %s %s %s width %.1f required %.1f slack %.1f" \
                $mode $corner $period_a $name [get_name $clock] $phase $width $required $slack]
            if {$slack < 0} {
                fail "$name [get_name $clock] $phase slack [format %.1f $slack]"
            }
        }
        foreach from $disabled {
            unset_disable_timing -from $from -to $output $cell
        }
    }
}

if {$failures == 0} {
    puts "pulse_width: PASS $mode $corner clk_a $period_a ps"
} else {
    puts "pulse_width: FAIL $mode $corner clk_a $period_a ps, $failures failures"
    exit 1
}
