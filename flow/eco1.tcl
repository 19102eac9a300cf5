# Sacile-FID ECO 1 on the released database

source flow/settings.tcl
set start $::env(ECO_START)
read_corner_views
read_db $start/final.odb
set ::clock_tree_built 1
read_modes
set_wire_values
set_propagated_clock [all_clocks]
source $build/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1

# Note where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no output pin"
}

proc manhattan {x1 y1 x2 y2} { expr {abs($x1 - $x2) + abs($y1 - $y2)} }

# Aim the new cells at the changed registers that the start database holds
set sum_x 0
set sum_y 0
set found 0
foreach register $eco_registers {
    lassign $register name instance master pins
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr found
}
if {$found == 0} { error "eco: none of the changed registers is in the start database" }
set target_x [expr {$sum_x / $found}]
set target_y [expr {$sum_y / $found}]
puts "eco: $found changed registers found, centred at [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] um"

# Open an incremental global route, so that the router follows the edits
global_route -start_incremental

# Keep a record of every net whose pins change
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Add the new registers on the clock net of a changed one
set reference ""
foreach register $eco_registers {
    lassign $register name instance master pins
    if {[$block findInst $instance] ne "NULL"} { set reference [$block findInst $instance]; break }
}
set clock_net [[$reference findITerm CLK] getNet]
set new_registers {}
foreach register $eco_registers {
    lassign $register name instance master pins
    if {[$block findInst $instance] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $instance]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    set output [odb::dbNet_create $block ${prefix}_[string map {. _ $ _ [ _ ] _} $name]_q]
    [$inst findITerm QN] connect $output
    touch $output
    lappend new_registers $instance
    puts "eco: new register $instance ($master) on clock net [$clock_net getName]"
}

# Find the database net that carries a boundary signal with the wanted polarity
# Buffers and inverters are followed from the source, and of the nets that carry the
# signal the one driven nearest the target is taken. Port nets are left alone.
proc signal_net {kind source inverted} {
    set block [ord::get_db_block]
    switch $kind {
        register {
            set inst [$block findInst $source]
            if {$inst eq "NULL"} { error "eco: register $source is not in the database" }
            set first [[$inst findITerm QN] getNet]
        }
        net {
            set first [$block findNet $source]
            if {$first eq "NULL"} { error "eco: net $source is not in the database" }
        }
        default { error "eco: boundary kind $kind is not handled" }
    }
    set best(0) ""
    set best(1) ""
    set distance(0) ""
    set distance(1) ""
    set queue [list [list $first 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] == 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver ne ""} {
                lassign [[$driver getInst] getLocation] x y
                set d [manhattan $x $y $::target_x $::target_y]
                if {$distance($polarity) eq "" || $d < $distance($polarity)} {
                    set distance($polarity) $d
                    set best($polarity) $net
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[output_iterm [$iterm getInst]] getNet] $polarity]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[output_iterm [$iterm getInst]] getNet] [expr {1 - $polarity}]]
            }
        }
    }
    if {$best($inverted) ne ""} { return $best($inverted) }
    if {$best([expr {1 - $inverted}]) eq ""} { error "eco: no net carries $kind $source" }

    # Make the missing polarity with an inverter of its own
    set name ${::prefix}_inv_[string map {. _ $ _ [ _ ] _} $source]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
    $inst setLocation $::target_x $::target_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm A] connect $best([expr {1 - $inverted}])
    [$inst findITerm Y] connect $output
    touch $best([expr {1 - $inverted}])
    touch $output
    puts "eco: inverter $name added for $kind $source"
    return $output
}

# Map the cone's boundary nets to the database
set map [dict create]
foreach boundary $eco_boundary {
    lassign $boundary net kind source inverted
    if {$kind eq "register" && $source in $new_registers && $inverted == 0} {
        set mapped [[[$block findInst $source] findITerm QN] getNet]
    } else {
        set mapped [signal_net $kind $source $inverted]
    }
    dict set map $net $mapped
    touch $mapped
    puts "eco: boundary $net is $kind $source[expr {$inverted ? { inverted} : {}}] on net [$mapped getName]"
}

# Create the cone's cells and their output nets
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[string trim $name _]]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    foreach {pin net} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            set output [odb::dbNet_create $block ${prefix}_net_[string trim $net _]]
            dict set map $net $output
            touch $output
        }
    }
}

# Wire the cone's cell inputs
foreach cell $eco_cells inst $new_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        if {![dict exists $map $net]} { error "eco: net $net of $name has no place in the database" }
        [$inst findITerm $pin] connect [dict get $map $net]
    }
}

# Move each changed register's data pin to its new cone, and note the old nets
set old_nets {}
foreach register $eco_registers {
    lassign $register name instance master pins
    set inst [$block findInst $instance]
    set data [dict get $pins D]
    if {![dict exists $map $data]} { error "eco: the data net of $name has no place in the database" }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
        touch $old
    }
    $iterm connect [dict get $map $data]
}
global_connect

# Remove the logic that only fed the old data pins
set removed {}
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} continue
    if {$driver eq ""} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} $master] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs [$input getName]
            touch $input
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "eco: [llength $removed] cells of the old cones removed: [lsort $removed]"

# Free the sites around the target and place the new cells there
# Only fillers are taken out, and every start cell is locked while the new ones are legalised.
set window 3000
set fillers_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) < $window && abs($y - $target_y) < $window} {
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}
puts "eco: $fillers_removed fillers taken out within [expr {$window / 1000.0}] um of the target"

set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
check_placement

# Count start cells that moved; there must be none
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} { incr moved }
}
set added [expr {[llength $new_cells] + [llength $new_registers]}]
puts "eco: $added cells added, [llength $removed] removed, $moved start cells moved"
if {$moved} { error "eco: $moved start cells moved" }

# Take the wires off every touched net and route them again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $build/eco1_drc.rpt
puts "eco: [finish_route] markers left"

# Repair antennas on the new wires
set violations [check_antennas -report_file $build/antenna.rpt]
puts "eco: $violations nets over the antenna rules after routing"
if {$violations} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer
    set violations [check_antennas -report_file $build/antenna.rpt]
    puts "eco: $violations nets over the antenna rules after repair"
}

# Fill the freed sites again
filler_placement $filler_cells
global_connect
check_placement
write_db $build/fill.odb
