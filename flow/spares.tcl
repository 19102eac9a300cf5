# Sacile-FID spare cell islands

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the row segments
# Each island takes one stretch of a row. The rows already stop at the notch and at the
# SRAM block and its halos.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

set masters {}
set island_width 0
foreach entry $spare_island {
    lassign $entry kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    lappend masters [list $kind $master]
    incr island_width [$master getWidth]
}
set site_step [expr {round(0.054 * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]

# Find the nearest free stretch of a row for an island
# A stretch is free when it keeps the clearance from every island already laid.
set taken {}
proc free_stretch {x y} {
    global segments island_width site_step clearance taken
    set best {}
    set best_distance 1e18
    foreach segment $segments {
        lassign $segment x0 x1 row_y orient
        if {$x1 - $x0 < $island_width} continue
        set left [expr {$x - $island_width / 2}]
        set left [expr {max($x0, min($x1 - $island_width, $left))}]
        set left [expr {$x0 + (($left - $x0) / $site_step) * $site_step}]
        set blocked 0
        foreach island $taken {
            lassign $island ix0 ix1 iy
            if {abs($iy - $row_y) < $clearance && $left < $ix1 + $clearance && $left + $island_width > $ix0 - $clearance} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        set distance [expr {hypot($left + $island_width / 2 - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $row_y $orient $distance]
        }
    }
    return $best
}

proc centroid {pattern} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} { error "spares: no instance matches $pattern" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Lay the extra islands beside the clock muxes, the register port and the formatter
# The core clock mux is moved under its clock pins when the tree is built, so its
# islands stand a few microns either side of the pins, clear of the mux's own cells.
set sites {}
set clock_a [[$block findBTerm clk_a] getBBox]
set clock_b [[$block findBTerm clk_b] getBBox]
set pin_y [$clock_a yMin]
set west [expr {[$clock_a xMin] - round($spare_mux_offset * $dbu)}]
set east [expr {[$clock_b xMax] + round($spare_mux_offset * $dbu)}]
set below [expr {$pin_y - round(1.5 * $dbu)}]
lappend sites [list "core clock mux" $west $below] [list "core clock mux" $east $below]
foreach {label pattern} $spare_dense_units {
    lappend sites [list $label {*}[centroid $pattern]]
}

# Lay the grid
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend sites [list grid $x $y]
    }
}

# Place the islands
# A grid point over the notch or deep inside the SRAM block has no row within half a
# pitch and gets no island.
set islands 0
set centres {}
set clock_net [[[$block findInst $core_clock_root] findITerm Y] getNet]
set scan_enable [$block findNet scan_en]
set report [open $build/spare_islands.txt w]
puts $report "island\tsite\tx\ty\tcells"

proc lay_island {label left row_y orient} {
    global block db dbu masters island_width islands centres clock_net scan_enable report spare_tie_low taken
    lappend taken [list $left [expr {$left + $island_width}] $row_y]
    set name [format "spare_%02d" $islands]
    set low [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
    [$tie findITerm L] connect $low
    set position $left
    set cells {}
    foreach entry [concat [list [list tielo [$tie getMaster]]] $masters] {
        lassign $entry kind master
        if {$kind eq "tielo"} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block $master ${name}_$kind]
        }
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus PLACED
        incr position [$master getWidth]
        lappend cells [$inst getName]

        # Tie the inputs low and leave the outputs open
        # A spare flop sits on the core clock and scan_en like any other, and joins a
        # chain when the chains are stitched. Its data is tied.
        if {$kind eq "tielo"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI { }
                default { $iterm connect $low }
            }
        }
        if {![string match SDFH* [$master getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_cells [$tie getName]]
    set_dont_touch [get_nets [$low getName]]
    lappend centres [list [expr {$left + $island_width / 2}] $row_y]
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name $label [expr {double($left) / $dbu}] \
        [expr {double($row_y) / $dbu}] [join $cells ,]]
    incr islands
}

foreach site $sites {
    lassign $site label x y
    set stretch [free_stretch $x $y]
    if {$stretch eq ""} continue
    lassign $stretch left row_y orient distance
    if {$label eq "grid" && $distance > $pitch / 2} continue
    lay_island $label $left $row_y $orient
}

# Fill the gaps
# Where the grid lost a point to the notch or the SRAM block, a register can lie farther
# than the reach from every island. Each pass puts an island beside the farthest one,
# with a margin for legalization.
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A register with no free stretch within the reach, such as one in a channel too narrow
# for an island, gets no island of its own, since one farther away would not bring it
# closer; it is listed, and the spare check judges its distance against the bound.
set reach [expr {round($spare_fill_reach * $dbu)}]
set unserved {}
while 1 {
    set farthest 0
    set far_register {}
    foreach register $registers {
        if {$register in $unserved} continue
        lassign $register x y
        set nearest 1e18
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_register $register
        }
    }
    if {$farthest <= $reach} break
    set stretch [free_stretch {*}$far_register]
    if {$stretch eq ""} { error "spares: no room for an island near [join $far_register ,]" }
    if {[lindex $stretch 3] > $reach} {
        lappend unserved $far_register
        puts "spares: no free row within [format %.1f [expr {$reach / $dbu}]] um of the register at\
            [format %.1f [expr {[lindex $far_register 0] / $dbu}]], [format %.1f [expr {[lindex $far_register 1] / $dbu}]] um,\
            [format %.1f [expr {$farthest / $dbu}]] um from the nearest island"
        continue
    }
    lay_island gap {*}[lrange $stretch 0 2]
}
close $report
puts "spares: $islands islands of [llength $spare_island] cells and a tie each, [format %.2f [expr {double($island_width) / $dbu}]] um wide"
set farthest 0
foreach register $registers {
    lassign $register x y
    set nearest 1e18
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts "spares: farthest register [format %.1f [expr {$farthest / $dbu}]] um from an island before legalization"
