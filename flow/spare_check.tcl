# Sacile-FID spare cell check

source flow/settings.tcl
read_views
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    puts "spares: FAIL, $message"
    incr ::failures
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Trace a net back through buffers, hold buffers and inverters
# The answer is the first other driver (or the port) and whether the way inverts.
proc source_of {net} {
    set inverted 0
    while 1 {
        if {[llength [$net getBTerms]]} { return [list port:[[lindex [$net getBTerms] 0] getName] $inverted] }
        set inst [driver $net]
        if {$inst eq "NULL"} { return [list none $inverted] }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list [$inst getName] $inverted] }
        if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list none $inverted] }
    }
}

# Read the spares that an ECO has taken into use
# A used spare keeps its place, clock and chain, but its data pins and outputs are the
# ECO's, so the tie and open checks pass it by.
set used {}
if {[file exists $build/spares_used.txt]} {
    set file [open $build/spares_used.txt]
    set used [split [string trim [read $file]]]
    close $file
    puts "spares: [llength $used] spares in use by the ECO: [join $used {, }]"
}

# Group the spares by island
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> island kind]} continue
    dict lappend islands $island [list $kind $inst]
}
if {![dict size $islands]} {
    fail "no spare cells in the layout"
}

# Check each island's cells and connections
# Every kind of the island is there once, its inputs are tied to the island's own tie
# cell, its outputs are open, and each flop is clocked from the core tree's root, takes
# scan_en and sits in a chain.
set kinds [list tielo]
foreach entry $spare_island { lappend kinds [lindex $entry 0] }
set centres {}
set spare_area 0
set flops 0
dict for {island cells} $islands {
    set found {}
    set x_sum 0
    set y_sum 0
    foreach entry $cells {
        lassign $entry kind inst
        lappend found $kind
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} { fail "[$inst getName] is not placed" }
        if {$kind eq "tielo"} continue
        set in_use [expr {[$inst getName] in $used}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[string match SDFH* [$master getName]]} {
                    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                        fail "[$inst getName] $pin drives no scan input"
                    }
                } elseif {!$in_use && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    fail "[$inst getName] $pin is not open"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "[$inst getName] $pin is unconnected"
                continue
            }
            switch $pin {
                CLK {
                    if {[source_of $net] ne [list $core_clock_root 0]} {
                        fail "[$inst getName] is not clocked from the core tree's root"
                    }
                }
                SE {
                    if {[source_of $net] ne {port:scan_en 0}} { fail "[$inst getName] SE is not on scan_en" }
                }
                SI {
                    if {[driver $net] eq "NULL" && ![llength [$net getBTerms]]} { fail "[$inst getName] SI has no driver" }
                }
                default {
                    if {$in_use} continue
                    set tie [driver $net]
                    if {$tie eq "NULL" || [$tie getName] ne "${island}_tielo"} {
                        fail "[$inst getName] $pin is not tied by ${island}_tielo"
                    }
                }
            }
        }
        if {[string match SDFH* [$master getName]]} { incr flops }
    }
    if {[lsort $found] ne [lsort $kinds]} { fail "$island holds [lsort $found], not [lsort $kinds]" }
    set count [llength $cells]
    lappend centres [list $island [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
}

# Check how far each register is from the nearest island
# The plan puts every register within about 25 um of an island.
set reach 25.0
set farthest 0
set farthest_register ""
set registers 0
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    if {![string match spare_* [$inst getName]]} {
        set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {![regexp {^(SDFH|DFF)} $master_name] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
        lassign $centre island island_x island_y
        set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_register [$inst getName]
    }
    incr registers
}
if {!$registers} { fail "no registers found" }

puts [format "spares: %d islands, %d spare flops, %.1f um2 of spares, %.2f%% of the other cells' %.1f um2" \
    [dict size $islands] $flops $spare_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}] $logic_area]
puts [format "spares: farthest of %d registers from an island: %.1f um (%s), bound %.1f um" \
    $registers $farthest $farthest_register $reach]
if {$farthest > $reach} { fail [format "a register lies %.1f um from the nearest island" $farthest] }
puts "spares: [expr {$failures ? "FAIL, $failures faults" : "PASS"}]"
