# Sacile-FID worst paths by class

source flow/settings.tcl
read_corner_views
set stage placed
if {[info exists ::env(PATHS_STAGE)]} { set stage $::env(PATHS_STAGE) }
read_db $build/$stage.odb
puts "path_classes: $build/$stage.odb, rate A period $::env(CLK_A_PERIOD) ps"

# Read every mode
# Before the tree the clocks are ideal; from the tree on they are propagated.
if {$stage ni {placed global_place floorplan}} { set ::clock_tree_built 1 }
read_modes
set_wire_values
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# Sort the registers into classes by their names
# A register belongs to the first class whose pattern matches its name without escapes.
set register_classes {
    cordic_vector     {^g_tracker\[[0-9]+\]\.u_phase_tracker\.u_cordic\.}
    phase_accumulator {^g_tracker\[[0-9]+\]\.u_phase_tracker\.(phase|frequency)\[}
    phase_tracker     {^g_tracker\[[0-9]+\]\.u_phase_tracker\.}
    hadamard          {^u_header_decoder\.u_hadamard\.}
    header_rotate     {^u_header_decoder\.g_lane\[[0-9]+\]\.u_rotate\.}
    header_decoder    {^u_header_decoder\.}
    partial_sums      {^u_correlator\.u_partial_sums\.}
    hypotheses        {^u_correlator\.g_slot\[[0-9]+\]\.}
    frame_buffer      {^u_frame_buffer\.}
}
set names {}
foreach {class pattern} $register_classes { dict set members $class {} }
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    foreach {class pattern} $register_classes {
        if {[regexp $pattern $plain]} {
            dict lappend members $class $name
            break
        }
    }
}
foreach {class pattern} $register_classes {
    puts "path_classes: class $class, [llength [dict get $members $class]] registers"
}

# Worst slack of a set of paths in one scene
proc worst_path {scene delay arguments} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay {*}$arguments -format end -group_path_count 1
    }
    set worst ""
    set endpoint ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+.*\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint $pin
            }
        }
    }
    if {$worst eq ""} { return {none -} }
    list $worst $endpoint
}

# Report each class in each mode, setup at SS and hold at SS and FF
set srams [get_cells -filter "ref_name == $sram_master" *]
set report [open $build/path_classes_$stage.rpt w]
foreach {mode sdc} $mode_sdc {
    lassign [mode_scenes $mode] slow fast
    set classes {}
    foreach {class pattern} $register_classes {
        set registers [dict get $members $class]
        if {[llength $registers]} { lappend classes $class [list -to [get_cells $registers]] }
    }
    lappend classes sram_read [list -from $srams]
    lappend classes input_ports [list -from [get_ports {s_axis_*}]]
    lappend classes output_ports [list -to [get_ports {m_axis_*}]]
    lappend classes all {}
    foreach {class arguments} $classes {
        lassign [worst_path $slow max $arguments] setup setup_end
        lassign [worst_path $slow min $arguments] hold_slow hold_slow_end
        lassign [worst_path $fast min $arguments] hold_fast hold_fast_end
        puts "path_classes: $mode $class setup_ss $setup hold_ss $hold_slow hold_ff $hold_fast setup_end $setup_end hold_ff_end $hold_fast_end"
        if {$setup ne "none"} {
            with_output_to_variable text {
                report_checks -scenes $slow -path_delay max {*}$arguments -group_path_count 1 -digits 1 -fields {fanout cap slew}
            }
            puts $report "==== $mode $class setup at SS\n$text"
        }
    }
}
close $report
puts "path_classes: paths in $build/path_classes_$stage.rpt"
