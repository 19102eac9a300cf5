# Sacile-FID clock tree

source flow/settings.tcl
read_views
read_db $build/placed.odb
read_sdc $main_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Swap the clock path to SLVT
# The RTL instantiates RVT kit cells in the clock mux, the scan muxes and the clock gates.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set clock_path [expr {[string match ICGx* $master] || [string match u_clock_mux.u_join $name]
        || [string match *u_scan_select.u_* $name] || [string match u_reg_clock_select.u_* $name]}]
    if {!$clock_path || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    set fast [$db findMaster ${base}_ASAP7_75t_$clock_flavour]
    if {$fast eq "NULL"} { error "cts: no $clock_flavour twin of $master" }
    $inst swapMaster $fast
    incr swapped
}
puts "cts: $swapped clock path cells swapped to $clock_flavour"

# Take the rate clock into the scan mux on A2
# A1 and A2 are the two inputs of one AND, so the clock and the mode select can trade pins.
# At the mux's load the A2 arc's fall is 1.3 ps nearer its rise than A1's, which gives the
# low phase about 1 ps at SS.
set select [$block findInst $core_clock_root]
set clock_pin [$select findITerm A1]
set mode_pin [$select findITerm A2]
set rate_clock_net [$clock_pin getNet]
set mode_net [$mode_pin getNet]
$clock_pin disconnect
$mode_pin disconnect
$clock_pin connect $mode_net
$mode_pin connect $rate_clock_net
puts "cts: [$rate_clock_net getName] on [$select getName]/A2, [$mode_net getName] on A1"

# Move the clock mux to the notch's inner corner
# Global placement pulls the mux toward the south pins of its resets and scan controls.
# The root belongs beside clk_a and clk_b, so its cells are put there and fixed. Each
# gate sits under its own clock pin in the same row, so that the two rate inputs of the
# join see the same wire and the same cell.
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [um [$notch xMin]]
set notch_y [um [$notch yMin]]
set site_width 0.054
set row_height 0.27
proc site_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc row_y {row} { expr {$::notch_y - ($row + 1) * $::row_height} }
proc row_orient {y} {
    foreach row [$::block getRows] {
        if {abs([um [[$row getBBox] yMin]] - $y) < 1e-3} { return [$row getOrient] }
    }
    error "cts: no row at $y"
}
proc pin_x {port} {
    set box [[$::block findBTerm $port] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc put {name x row status} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "cts: no instance $name" }
    set width [um [[$inst getMaster] getWidth]]
    set y [row_y $row]
    $inst setOrient [row_orient $y]
    $inst setLocation [dbu [site_x [expr {$x - $width / 2}]]] [dbu $y]
    $inst setPlacementStatus $status
}

set clock_a_x [pin_x clk_a]
set clock_b_x [pin_x clk_b]
set middle_x [expr {($clock_a_x + $clock_b_x) / 2}]
put u_clock_mux.u_gate_a.u_icg $clock_a_x 0 FIRM
put u_clock_mux.u_gate_b.u_icg $clock_b_x 0 FIRM
put u_clock_mux.u_join $middle_x 1 FIRM
put $core_clock_root $middle_x 2 FIRM
put u_clock_mux.u_scan_select.u_mode_inverter [expr {$middle_x - 1.5}] 2 FIRM

# Put the mux flops in the rows below, rate A's west of the join and rate B's east of it
set rate_a_x [expr {$clock_a_x - 1.5}]
set rate_b_x [expr {$clock_b_x + 1.5}]
set row_a 3
set row_b 3
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $clock_mux_cells $name] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {[regexp {_a[.$]|_a$|u_gate_a} $name]} {
        put $name $rate_a_x $row_a PLACED
        incr row_a
    } else {
        put $name $rate_b_x $row_b PLACED
        incr row_b
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match $clock_mux_cells [$inst getName]]} {
        set location [$inst getLocation]
        puts [format "cts: %-50s at (%.2f, %.2f)" [$inst getName] [um [lindex $location 0]] [um [lindex $location 1]]]
    }
}

# Take the SRAM clock gates off the clock before the tree
# The tree builder would give the macros' gates a tree of their own, clocked well ahead of
# the registers. Each gate is hung on the register tree once it stands.
set sram_gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "cts: [$inst getName] clk is not driven by a clock gate"
    }
    set iterm [[$gate getInst] findITerm CLK]
    lappend sram_gate_pins [list $iterm [$iterm getNet] [$inst getName]]
    $iterm disconnect
}
puts "cts: [llength $sram_gate_pins] SRAM clock gates taken off the core clock"

# Build the trees
# Clock wires are estimated on M5, where the trunk runs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_gate_clones

# Hang each SRAM clock gate on the register tree
# Each gate, fixed beside its macro's clock pin, is driven by the net that feeds the
# nearest leaf buffer of the ungated core tree. The gate stands where a leaf buffer would,
# so that the macro is clocked at the level of the registers around it.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc tree_root {inst} {
    while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return NULL }
        set inst [driver $net]
    }
    return $inst
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF*_ASAP7_75t_$clock_flavour [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set register_loads 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr register_loads }
    }
    if {!$register_loads} continue
    set root [tree_root $inst]
    if {$root eq "NULL" || [$root getName] ne $core_clock_root} continue
    lappend leaves $inst
}
puts "cts: [llength $leaves] leaf buffers on the ungated core tree"
foreach entry $sram_gate_pins {
    lassign $entry iterm old_net macro
    set location [[$iterm getInst] getLocation]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set leaf_location [$leaf getLocation]
        set distance [expr {abs([lindex $leaf_location 0] - [lindex $location 0]) + abs([lindex $leaf_location 1] - [lindex $location 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    $iterm connect [[$best findITerm A] getNet]
    [[[$iterm getInst] findITerm GCLK] getNet] setSigType CLOCK
    puts [format "cts: %s clk through %s, beside %s (%.1f um)" $macro [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}

# Balance the two rate inputs of the join
# The tree builder gives each rate clock a root buffer. Behind clk_a the mux flops hang on
# a buffer of their own, and behind clk_b on the root. The same buffer is put in for the
# clk_b flops, and both roots are placed alike beside their gates, so that the join's A
# and B inputs see the same cells and wires.
set root_a [driver [[[$block findInst u_clock_mux.u_gate_a.u_icg] findITerm CLK] getNet]]
set root_b [driver [[[$block findInst u_clock_mux.u_gate_b.u_icg] findITerm CLK] getNet]]
set flop_buffer_a ""
foreach iterm [[[$root_a findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set flop_buffer_a [$iterm getInst] }
}
set flop_pins_b {}
foreach iterm [[[$root_b findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend flop_pins_b [get_pins "[$inst getName]/CLK"]
    }
}
if {$flop_buffer_a ne "" && [llength $flop_pins_b]} {
    insert_buffer -buffer_cell [[$flop_buffer_a getMaster] getName] -load_pins $flop_pins_b \
        -buffer_name clkbuf_mux_b -net_name clknet_mux_b
}
set gate_a_x [um [lindex [[$block findInst u_clock_mux.u_gate_a.u_icg] getLocation] 0]]
set gate_b_x [um [lindex [[$block findInst u_clock_mux.u_gate_b.u_icg] getLocation] 0]]
$root_a setPlacementStatus PLACED
$root_b setPlacementStatus PLACED
set root_width [um [[$root_a getMaster] getWidth]]
$root_a setOrient [row_orient [row_y 1]]
$root_b setOrient [row_orient [row_y 1]]
$root_a setLocation [dbu [site_x [expr {$gate_a_x - $root_width + 0.3}]]] [dbu [row_y 1]]
$root_b setLocation [dbu [site_x [expr {$gate_b_x + 0.3}]]] [dbu [row_y 1]]
$root_a setPlacementStatus FIRM
$root_b setPlacementStatus FIRM

# Shorten the rate clocks' way to the scan mux
# A core clock pulse at the mux outputs loses the derated spread of every cell ahead of them,
# 23 ps at SS in release 1.1, against 588 ps phases at 850 MHz. Each rate root drives only
# its gate and one buffer, so a small buffer does in place of the tree's BUFx24. The core
# tree's root buffer goes beside the scan mux, so that the mux drives its pin and no trunk.
set small_root [$db findMaster $clock_rate_root_buffer]
$root_a swapMaster $small_root
$root_b swapMaster $small_root
set core_root_net [[[$block findInst $core_clock_root] findITerm Y] getNet]
set root_loads {}
foreach iterm [$core_root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads [$iterm getInst] }
}
if {[llength $root_loads] == 1 && [string match BUF* [[[lindex $root_loads 0] getMaster] getName]]} {
    set core_root_buffer [lindex $root_loads 0]
} else {
    # Give the tree one root when the builder split it at the mux
    # insert_buffer numbers the names that it is given, so the buffer is taken as returned
    set inserted [insert_buffer -buffer_cell $clock_root_buffer -net [$core_root_net getName] \
        -buffer_name clkbuf_core_root -net_name clknet_core_root]
    set core_root_buffer [$block findInst [get_full_name $inserted]]
    foreach pin {A Y} { [[$core_root_buffer findITerm $pin] getNet] setSigType CLOCK }
}
put [$core_root_buffer getName] $middle_x 3 PLACED
puts "cts: core root [$core_root_buffer getName] beside the scan mux, before [llength $root_loads] loads"
puts "cts: rate roots now $clock_rate_root_buffer"

# Rule the trunk
# The trunk is every net of the core and register trees that drives no register. The
# router keeps such nets to the clock layers, M5 to M7.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver_inst [driver $net]
    if {$driver_inst eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "cts: $trunk_nets trunk nets on $clock_layers with the double rule"

# Legalize the tree and even it out
detailed_placement
check_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement
check_placement

# Report the tree in rate A
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_min_period

# Save the tree
write_db $build/cts.odb
write_def $build/cts.def
