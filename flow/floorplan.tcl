# Sacile-FID floorplan

source flow/settings.tcl
read_views
read_verilog $build/synth.v
link_design $design
read_sdc $main_sdc
set_wire_values

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep the rate register's gate
# Its hold exception needs the AOI21 that the RTL names, so repair may not resize,
# buffer through or remove it.
set_dont_touch [get_cells $kept_cells]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Count the standard cells as they will stand with scan flops
set db [ord::get_db]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "floorplan: [llength [$block getInsts]] instances, $flop_count scan flops, cell area [format %.1f $cell_area] um2 with scan"

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 8} { error "floorplan: expected 8 SRAMs, found [llength $srams]" }
set sram [[lindex $srams 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# Size the SRAM block
set block_width [expr {4 * $sram_width + 2 * $sram_channel}]
set block_height [expr {2 * $sram_height + $sram_row_gap}]
set block_keepout [expr {($block_width + $sram_halo) * ($block_height + $sram_halo)}]

# Size the core so that the cells fill the target share of the free area
# The L is the core less the notch, and the free area is the L less the SRAM block.
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set free_area [expr {$cell_area / $utilization}]
set core_area [expr {($free_area + $block_keepout) / $l_share}]
foreach library [$db getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap [expr {$core_width * $aspect}] [expr {2 * $row_height}]]
puts "floorplan: the target would size the core [format %.3f $core_width] x [format %.3f $core_height] um"
lassign $frozen_core core_width core_height

# Keep the lower leg tall enough for the SRAM block
set leg_height [expr {(1.0 - $notch_height_share) * ($core_height + 2 * $core_margin) - $core_margin}]
if {$leg_height < $block_height + $sram_halo} {
    set core_height [snap [expr {($block_height + $sram_halo + $core_margin) / (1.0 - $notch_height_share) - 2 * $core_margin}] [expr {2 * $row_height}]]
    puts "floorplan: core raised to [format %.2f $core_height] um so that the lower leg holds the SRAM block"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Mark the notch
# The notch's corner snaps onto the site and row grid so that cut rows end cleanly.
set notch_x [snap [expr {(1.0 - $notch_width_share) * $die_width}] $site_width]
set notch_y [snap [expr {(1.0 - $notch_height_share) * $die_height - $core_margin}] $row_height]
set notch_y [expr {$notch_y + $core_margin}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, notch from ([format %.3f $notch_x], [format %.3f $notch_y])"
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# Keep routing out of the notch
# The obstructions start half a row above the notch's edge, so that the supply rail on
# that edge still serves the row below it.
set rail_clearance [expr {$row_height / 2}]
foreach level {1 2 3 4 5 6 7} {
    set layer [$tech findLayer M$level]
    odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu [expr {$notch_y + $rail_clearance}]] [dbu $die_width] [dbu $die_height]
}

# Cut the rows under the notch
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $notch_y + 1e-6} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_site [$row getSite]
    set sites [expr {int(round(($notch_x - [um [lindex $origin 0]]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient "HORIZONTAL" $sites $spacing
}

# Place the SRAM block
# Each row holds two pairs. The west macro of a pair is mirrored so that its pins face east
# into the channel, and the east macro faces west. Banks 0 to 3 form the south row.
set core_right [expr {$die_width - $core_margin}]
set block_x [snap [expr {$core_right - $output_strip - $block_width}] $site_width]
set block_y $core_margin
set pair_width [expr {2 * $sram_width + $sram_channel}]
set positions {}
foreach row_index {0 1} {
    foreach pair {0 1} {
        set x [expr {$block_x + $pair * $pair_width}]
        set y [expr {$block_y + $row_index * ($sram_height + $sram_row_gap)}]
        lappend positions [list $x $y MY] [list [expr {$x + $sram_width + $sram_channel}] $y R0]
    }
}
foreach inst $srams position $positions {
    lassign $position x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set block_top [expr {$block_y + $block_height}]
puts "floorplan: SRAM block [format %.2f $block_width] x [format %.2f $block_height] um at ([format %.3f $block_x], [format %.3f $block_y])"

# Add taps
# Rows in the channels keep their taps because the channel leaves them over 14 um.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Put each SRAM's clock gate beside its clock pin
# The gate drives the macro pin alone, sized for its load, so it goes into the channel just outside the halo,
# in the row under the pin, on the first free sites. It is fixed before placement, which
# then pulls the chip enable decode toward it.
set gate_rows {}
foreach row [$block getRows] {
    lappend gate_rows [list [um [[$row getBBox] yMin]] [$row getOrient]]
}
proc free_at {x0 y0 x1 y1} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 0 }
    }
    return 1
}
foreach inst $srams {
    set clock_pin [$inst findITerm clk]
    set gate [[$clock_pin getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "floorplan: [$inst getName] clk is not driven by a clock gate"
    }
    set gate [$gate getInst]
    $gate swapMaster [$db findMaster $sram_gate_cell]
    set pin_box [$clock_pin getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set gate_width [um [[$gate getMaster] getWidth]]
    set gate_height [um [[$gate getMaster] getHeight]]
    set macro_box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set row_orient ""
    foreach row $gate_rows {
        lassign $row bottom orient
        if {$bottom <= $pin_y && $pin_y < $bottom + $row_height} {
            set row_y $bottom
            set row_orient $orient
        }
    }
    if {$row_orient eq ""} { error "floorplan: no row under [$inst getName] clk at $pin_y" }
    if {$facing_east} {
        set x [snap [expr {[um [$macro_box xMax]] + $sram_halo}] $site_width]
        set step $site_width
    } else {
        set x [expr {floor(([um [$macro_box xMin]] - $sram_halo - $gate_width) / $site_width + 1e-9) * $site_width}]
        set step [expr {-$site_width}]
    }
    for {set tries 0} {$tries < 40} {incr tries} {
        if {[free_at [dbu $x] [dbu $row_y] [dbu [expr {$x + $gate_width}]] [dbu [expr {$row_y + $gate_height}]]]} break
        set x [expr {$x + $step}]
    }
    if {$tries == 40} { error "floorplan: no free site beside [$inst getName] clk" }
    $gate setOrient $row_orient
    $gate setLocation [dbu $x] [dbu $row_y]
    $gate setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f), %.2f um from %s clk" [$gate getName] $x $row_y \
        [expr {abs($x + ($facing_east ? 0 : $gate_width) - $pin_x) + abs($row_y + $gate_height / 2 - $pin_y)}] [$inst getName]]
}

# Build the supply grid
source flow/pdn.tcl

# Place the pins where release 1.1 has them
# The top keeps its abstract, so every signal pin takes its release 1.1 place, layer and
# size from flow/pins.tcl, and a port that the file does not name stops the floorplan.
set placed_pins {}
rename place_pin place_pin_as_given
proc place_pin {args} {
    lappend ::placed_pins [lindex $args [expr {[lsearch $args -pin_name] + 1}]]
    place_pin_as_given {*}$args
}
source flow/pins.tcl
rename place_pin {}
rename place_pin_as_given place_pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} { error "floorplan: flow/pins.tcl has no place for [$bterm getName]" }
}
puts "floorplan: [llength $placed_pins] pins placed as in release 1.1"

# Swap the flops for their scan twins
source flow/scan_swap.tcl

# Save the floorplan
set floorplan_area [expr {$core_width * $core_height * $l_share - $block_keepout}]
puts "floorplan: free area [format %.1f $floorplan_area] um2, cells with scan [format %.1f [expr {100.0 * $cell_area / $floorplan_area}]]% of it"
write_db $build/floorplan.odb
write_def $build/floorplan.def
