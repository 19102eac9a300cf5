# Sacile-FID scan stitching

# Sort the scan flops by clock tree
# A flop belongs to the register tree when its clock comes from the register clock's
# scan mux, and to the core tree otherwise (the core mux or a clock gate behind it).
set db [ord::get_db]
set block [ord::get_db_block]
set register_tree_driver u_reg_clock_select.u_select

proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    lassign [location $inst] x y
    if {[clock_driver $inst] eq $register_tree_driver} {
        lappend register_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}
set total [expr {[llength $core_flops] + [llength $register_flops]}]
puts "scan_stitch: [llength $core_flops] core-tree flops, [llength $register_flops] register-tree flops"

# Split the core flops into strips by x, one chain each
# Each chain runs north up the west half of its strip and back south down the east half,
# so that it starts and ends near the scan pins on the south edge. The chain nearest the
# register-tree flops takes them as one segment and fewer core flops.
set core_flops [lsort -integer -index 0 $core_flops]
set register_x 0
foreach entry $register_flops { set register_x [expr {$register_x + [lindex $entry 0]}] }
if {[llength $register_flops]} { set register_x [expr {$register_x / [llength $register_flops]}] }
set length [expr {int(ceil(double($total) / $scan_chains))}]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count $length
    set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
    set with_registers 0
    if {[llength $register_flops] && $register_x <= [lindex $strip end 0] && ![dict exists $chains registers]} {
        set count [expr {$length - [llength $register_flops]}]
        set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
        set with_registers 1
    }
    if {$chain == $scan_chains - 1} { set strip [lrange $core_flops $start end] }
    incr start [llength $strip]

    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] { lappend order [list core [lindex $entry 2]] }

    # Insert the register-tree segment at the top of the U, farthest from the pins
    if {$with_registers} {
        dict set chains registers $chain
        set segment {}
        foreach entry [lsort -integer -index 0 $register_flops] { lappend segment [list register [lindex $entry 2]] }
        set order [concat [lrange $order 0 [expr {$half - 1}]] $segment [lrange $order $half end]]
    }
    dict set chains $chain $order
}

# Keep synchronizer first stages off the chain's outlets
# A first stage may feed only its second stage in functional mode. The flop before a
# lockup latch drives the latch's D, and the chain's last flop drives scan_out, so
# neither may be a first stage. Such a flop trades places with the nearest earlier flop
# of its own tree that is neither a first stage nor an outlet.
proc first_stage {inst} { string match *first_stage* [$inst getName] }
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $chains $chain]
    set last [expr {[llength $order] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        lassign [lindex $order $i] tree inst
        set outlet [expr {$i == $last || [lindex $order [expr {$i + 1}] 0] ne $tree}]
        if {!$outlet || ![first_stage $inst]} continue
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            lassign [lindex $order $j] other_tree other
            set inner [expr {[lindex $order [expr {$j + 1}] 0] eq $tree}]
            if {$other_tree eq $tree && $inner && ![first_stage $other]} break
        }
        if {$j < 0} { error "scan_stitch: no flop to trade with [$inst getName] in chain $chain" }
        set swapped [lindex $order $j]
        lset order $j [lindex $order $i]
        lset order $i $swapped
        puts "scan_stitch: chain $chain, [$inst getName] moved off the outlet"
    }
    dict set chains $chain $order
}

# Wire the chains
# Each flop's QN drives the next flop's SI. A DLLx1 lockup latch, clocked like the flop
# before it, sits at each hop between the trees: it holds the data for half a cycle, so
# the later core tree cannot miss hold on data from the earlier register tree.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set lockup [$db findMaster $lockup_master]
set latches 0
set report [open $build/scan_chains.txt w]
puts $report "chain\tflops\tlockup_latches\tinverted\tfirst\tlast"
set order_report [open $build/scan_chain_order.txt w]
puts $order_report "chain\tposition\tinstance\tkind"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $chains $chain]

    # Start at scan_in
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $net
    }
    set previous_tree core
    set previous_inst ""
    set hops 0
    set position 0
    foreach entry $order {
        lassign $entry tree inst
        if {$previous_inst ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$hops"]
            puts $order_report "$chain\t[expr {$position - 1}]\t[$latch getName]\tlockup"
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${hops}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            incr hops
            incr latches
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $order_report "$chain\t$position\t[$inst getName]\tflop"
        incr position
        set previous_tree $tree
        set previous_inst $inst
    }

    # End at scan_out, through the port buffer where synthesis left one on the tie
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output_port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getName] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        $output_port disconnect
        $output_port connect $net
    }
    set flops [llength $order]
    puts $report "$chain\t$flops\t$hops\t[expr {$flops % 2}]\t[[lindex $order 0 1] getName]\t[[lindex $order end 1] getName]"
}

# Drop tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] == 0} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

global_connect

puts $report "# $latches lockup latches; each SDFH flop inverts (QN only), so a chain with an odd flop count inverts"
close $report
puts $order_report "# position 0 is the flop after scan_in, and a lockup latch takes the position of the flop before it, whose bit it passes on within the same cycle"
close $order_report

# Check the order file against the chain file
set counts {}
set file [open $build/scan_chain_order.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\t\d+\t\S+\t(flop|lockup)$} $line -> chain kind]} { dict incr counts "$chain $kind" }
}
close $file
set file [open $build/scan_chains.txt]
set listed 0
foreach line [split [read $file] \n] {
    if {![regexp {^(\d+)\t(\d+)\t(\d+)\t} $line -> chain flops hops]} continue
    foreach {kind count} [list flop $flops lockup $hops] {
        set found 0
        if {[dict exists $counts "$chain $kind"]} { set found [dict get $counts "$chain $kind"] }
        if {$found != $count} {
            error "scan_stitch: chain $chain has $found $kind lines in scan_chain_order.txt against $count in scan_chains.txt"
        }
    }
    incr listed
}
close $file
if {$listed != $scan_chains} { error "scan_stitch: scan_chains.txt lists $listed chains, not $scan_chains" }
puts "scan_stitch: scan_chain_order.txt agrees with scan_chains.txt on $listed chains"
puts "scan_stitch: $scan_chains chains of up to $length flops, $latches lockup latches"
