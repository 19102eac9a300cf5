# Sacile-FID scan capture timing

source flow/settings.tcl
read_corner_views
read_db $build/final.odb
read_sdc constraints/scan_capture.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# List the hold misses from register-tree flops into core-tree flops
# The register tree's flops are those whose clock comes through the register clock's
# scan mux; every other flop is on the core tree.
set register_tree {}
foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match *reg_clk* $net] || [string match *reg_clock_select* $net]} {
        lappend register_tree [get_full_name [$pin instance]]
    }
}
puts "scan_capture: [llength $register_tree] register-tree flops"

set report [open $build/scan_capture.rpt w]
set misses 0
foreach corner {ss ff} {
    set paths [find_timing_paths -from [get_cells $register_tree] -path_delay min -scene $corner \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set corner_misses 0
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $register_tree [lindex [split $end /] 0]] >= 0} continue
        puts $report "$corner\t[get_full_name [get_property $path startpoint]]\t$end\t[get_property $path slack]"
        incr corner_misses
    }
    puts "scan_capture: $corner, $corner_misses register-to-core hold misses"
    incr misses $corner_misses
}
# Show the closest register-to-core path at each corner
set core_tree {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $register_tree $name] < 0} { lappend core_tree $name }
}
foreach corner {ss ff} {
    report_checks -from [get_cells $register_tree] -to [get_cells $core_tree] -path_delay min -scenes $corner -digits 1
}

# Time each SRAM clock gate's enable in capture
# scan_en is low in capture, so each gate follows the chip enable decoded from the shifted-in
# state, and its enable must meet the gate's setup and hold like any other path.
set gate_pins {}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    set clock_net [get_nets -of_objects [get_pins [get_full_name $cell]/clk]]
    foreach pin [get_pins -of_objects $clock_net -filter "direction == output"] {
        lappend gate_pins [get_pins [get_full_name [$pin instance]]/ENA]
    }
}
if {[llength $gate_pins] != 8} {
    puts "scan_capture: FAIL, found [llength $gate_pins] SRAM clock gates, not 8"
    incr misses
}
foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach pin $gate_pins {
            set paths [find_timing_paths -to $pin -path_delay $delay -scene $corner -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                puts "scan_capture: FAIL, no $check path to [get_full_name $pin] at $corner"
                incr misses
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                puts $report "$corner	SRAM gate $check	[get_full_name $pin]	$slack"
                incr misses
            }
        }
        if {$worst ne ""} {
            puts [format "scan_capture: %s, SRAM gate enables' worst %s slack %.1f" $corner $check $worst]
        }
    }
}
close $report

puts [expr {$misses ? "scan_capture: FAIL, $misses misses listed in $build/scan_capture.rpt" : "scan_capture: PASS"}]
