# Sacile-FID hand-off views at a stand-in top

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view_name $::env(CHECK_NAME)
set period $::env(CLK_A_PERIOD)
set views $build/handoff
set out $build/handoff_check
set failures 0

proc fail {text} {
    puts "handoff_check: FAIL $::view_name $::mode $::corner $text"
    incr ::failures
}

# Read the kit, the abstract and the set's timing model of the mode at one corner
# The kit's cells of that corner give the drivers that the constraints put on the inputs.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $views/$design.lef
if {$corner eq "ss"} {
    set libs $slow_libs
} else {
    set libs $fast_libs
}
foreach lib $libs { read_liberty $lib }
read_liberty $views/${view_name}_${mode}_${corner}.lib
read_verilog tests/handoff/stand_in_top.v
link_design stand_in_top
puts "handoff_check: $view_name $mode $corner read $views/$design.lef and ${view_name}_${mode}_${corner}.lib"

# Find the L in the abstract
# The blockages cover the L and stop half a row above the notch's south edge.
set master [[ord::get_db] findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set notch_x ""
set notch_top ""
foreach box [$master getObstructions] {
    if {[$box yMax] == $height && [$box xMax] < $width} {
        if {$notch_x eq "" || [$box xMax] > $notch_x} { set notch_x [$box xMax] }
    }
    if {[$box xMax] == $width && [$box yMax] < $height} {
        if {$notch_top eq "" || [$box yMax] > $notch_top} { set notch_top [$box yMax] }
    }
}
set row_height ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set row_height [$found getHeight] }
}
if {$notch_x eq "" || $notch_top eq "" || $row_height eq ""} {
    fail "no notch in the abstract's blockages"
    set notch_x $width
    set notch_top $height
    set row_height 0
}
set notch_y [expr {$notch_top - $row_height / 2}]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "handoff_check: abstract %.3f x %.3f um, notch from (%.3f, %.3f)" \
    [expr {$width / $microns}] [expr {$height / $microns}] [expr {$notch_x / $microns}] [expr {$notch_y / $microns}]]

# Check that every port has a pin on its edge
set block [ord::get_db_block]
set pin_count {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $pin_edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        fail "$name has no edge in the plan"
        continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "$name has no pin in the abstract"
        continue
    }
    set placed 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            switch $edge {
                west { set on [expr {[$box xMin] == 0}] }
                south { set on [expr {[$box yMin] == 0}] }
                east { set on [expr {[$box xMax] == $width && [$box yMax] <= $notch_y}] }
                notch { set on [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= $width}] }
            }
            if {$on} { set placed 1 }
        }
    }
    if {!$placed} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        fail [format "%s is not on the %s edge, at (%.3f, %.3f)" $name $edge \
            [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
        continue
    }
    dict incr pin_count $edge
}
puts "handoff_check: pins on their edges: $pin_count"

# Check that every port is a pin of the timing model
set model_pins 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_lib_pins -quiet */$design/$name]] == 0} {
        fail "$name has no pin in the timing model"
    } else {
        incr model_pins
    }
}
puts "handoff_check: $model_pins ports found in the timing model"

# Take the clocks, drivers, loads and on-chip variation from the set's resolved constraints
# The models' delay arcs are written without the derates, and take the top's like any cell.
# Budgets name registers inside the block, so each port is timed against every clock instead.
set resolved_sdc $views/${view_name}_${mode}.sdc
if {![file exists $resolved_sdc]} {
    fail "no resolved constraints in $resolved_sdc"
    exit 1
}
set input [open $resolved_sdc]
foreach line [split [read $input] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load) } $line] ||
        [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
    }
}
close $input
set_propagated_clock [all_clocks]
relate_ports_to_clocks

# Check the rate A period
set clock_period [get_property [get_clocks clk_a] period]
if {abs($clock_period - $period) > 0.001} {
    fail [format "clk_a has a period of %.1f ps in %s, not %s ps" $clock_period $resolved_sdc $period]
}
puts [format "handoff_check: %s %s %s clk_a at %.1f ps" $view_name $mode $corner $clock_period]

# Read the routed block's figures of this mode and corner
set block_table $out/block_${view_name}_${mode}_${corner}.tsv
if {![file exists $block_table]} {
    fail "no block figures in $block_table"
    exit 1
}
set input [open $block_table]
set block_figures {}
foreach line [split [string trim [read $input]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        fail "unparsed line in $block_table: $line"
        continue
    }
    lassign $fields port check clock value exception
    dict set block_figures [list $port $check $clock] [list $value $exception]
}
close $input

# Compare each figure of the model with the block's
set report [open $out/${view_name}_${mode}_${corner}.rpt w]
puts $report [format "%-20s %-10s %-8s %10s %10s %10s  %s" port check clock model block difference note]
set largest 0.0
set largest_at "none"
set largest_exception 0.0
set compared 0
dict for {key figure} $block_figures {
    set model_figures($key) ""
}

# Note the model's arcs that the block does not time
# They only make the top more pessimistic, as where an exception ending at a clock is left out.
set model_only 0
foreach figure [port_figures [get_ports *]] {
    lassign $figure port check clock value
    set key [list $port $check $clock]
    if {![dict exists $block_figures $key]} {
        puts $report [format "%-20s %-10s %-8s %10.1f %10s %10s  %s" $port $check $clock $value - - "model only"]
        puts "handoff_check: $view_name $mode $corner note: the model has a $check arc at $port on $clock that the block does not time"
        incr model_only
        continue
    }
    set model_figures($key) $value
}
dict for {key figure} $block_figures {
    lassign $key port check clock
    lassign $figure block_value exception
    set value $model_figures($key)
    if {$value eq ""} {
        fail "the model has no $check arc at $port on $clock (block [format %.1f $block_value] ps)"
        continue
    }
    incr compared
    set difference [expr {$value - $block_value}]
    set note ""
    if {$exception} {
        set note "exception in the block"
        if {abs($difference) > abs($largest_exception)} { set largest_exception $difference }
    } else {
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_at "$port $check $clock"
        }
        if {abs($difference) > $handoff_tolerance} {
            fail [format "%s %s on %s differs by %.1f ps (model %.1f, block %.1f)" $port $check $clock $difference $value $block_value]
            set note "over tolerance"
        }
    }
    puts $report [format "%-20s %-10s %-8s %10.1f %10.1f %10.1f  %s" $port $check $clock $value $block_value $difference $note]
}
close $report
if {$compared == 0} {
    fail "no figure compared"
}

puts [format "handoff_check: %s %s %s compared %d figures, largest difference %.1f ps (%s), tolerance %.1f ps" \
    $view_name $mode $corner $compared $largest $largest_at $handoff_tolerance]
puts [format "handoff_check: %s %s %s largest difference where the block times an exception %.1f ps, %d arcs in the model only" \
    $view_name $mode $corner $largest_exception $model_only]
if {$failures == 0} {
    puts "handoff_check: PASS $view_name $mode $corner"
} else {
    puts "handoff_check: FAIL $view_name $mode $corner, $failures failures"
    exit 1
}
