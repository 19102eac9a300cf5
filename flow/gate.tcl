# Sacile-FID placement gate for continuous integration

source flow/settings.tcl
read_views
read_db $build/global_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "gate: FAIL $text"
    incr ::failures
}

# Count every query of the constraints that finds nothing
# Queries with -quiet are meant to find nothing before a later step.
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $command gate_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [gate_COMMAND {*}$args]
        if {![llength $result] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $result
    }]
}

# Read one mode's constraints
# Each mode gets a session of its own, since constraints cannot be unread.
set sdc $main_sdc
if {[info exists ::env(GATE_SDC)]} { set sdc $::env(GATE_SDC) }
puts "gate: constraints $sdc"
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}
foreach query $unmatched {
    fail "a constraint matches nothing: $query"
}

# Find endpoints without a constraint
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set lines [split [string trim $setup_report] "\n"]
if {[regexp {unconstrained} $setup_report]} {
    fail "unconstrained endpoints in $sdc"
    foreach line [lrange $lines 0 20] { puts "gate:   $line" }
} else {
    puts "gate: every endpoint is constrained"
}

# Check the macros
# Each SRAM is fixed, on the manufacturing grid, inside the core and out of the notch,
# overlaps no other, and is R0 or MY so that its pin edge faces a channel.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ($status)" }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "macro $name overlaps $other_name"
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            fail "macro $name lies in a placement blockage"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "gate: [llength $boxes] macros checked"

# Check every supply pin and the grid
# The cells are not legal yet, so the grid is checked as at the floorplan.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open_supplies > 10} { fail "[expr {$open_supplies - 10}] more supply pins are unconnected" }
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} { fail "grid of $supply: $message" }
}

if {$failures} {
    puts "gate: FAIL, $failures faults"
} else {
    puts "gate: PASS"
}
