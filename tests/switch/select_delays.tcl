# Rate select delays of a timed netlist

source flow/settings.tcl
set netlist $::env(SELECT_NETLIST)
set sdf $::env(SELECT_SDF)
set delays $::env(SELECT_DELAYS)
set output $::env(SELECT_OUTPUT)

# Read one corner's cell views, the netlist and its delays
# With bc_wc the early paths take the file's minimum values on both the data and the
# clock side, as a run with the minimum delays does; the default analysis would time
# the capture clock late.
if {$delays eq "min"} {
    set libs $fast_libs
} else {
    set libs $slow_libs
}
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design
set_operating_conditions -analysis_type bc_wc
read_sdf $sdf

# Clock the three sources at their ports
# They get one period and waveform, so that every path is launched by an edge at time 0
# and its arrival is the delay from the reg_clk port.
foreach clock {reg_clk clk_a clk_b} {
    create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Keep the flops that a name matches, leaving out tie cells named after them
proc one_cell {pattern} {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 1} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        puts "select_delays: FAIL, [llength $cells] flops match $pattern"
        exit 1
    }
    return $cells
}

# Find the select's flop, the two first stages and the rate register
set launch [one_cell {u_reg_port.rate_select*}]
set stages [list \
    clk_a_side [one_cell {u_clock_mux.u_sync_a.first_stage\[1\]*}] \
    clk_b_side [one_cell {u_clock_mux.u_sync_b.first_stage\[1\]*}]]
set rate_register [one_cell $::env(SELECT_RATE_REGISTER)]
set launch_output [get_pins -of_objects $launch -filter "direction == output"]
if {[llength $launch_output] != 1} {
    puts "select_delays: FAIL, [get_full_name $launch] has [llength $launch_output] outputs"
    exit 1
}
set inverted [string match *QN [get_full_name $launch_output]]

# Time the select from the reg_clk port to each first stage's D, and that stage's
# clock from its port
# A change to B sets the flop, so its output rises, or falls where the flop has only QN.
set selects {}
set clocks {}
foreach {name stage} $stages {
    foreach rate {A B} {
        set rises [expr {($rate eq "B") != $inverted}]
        set edge [expr {$rises ? "rise" : "fall"}]
        set ends [find_timing_paths -path_delay $delays -${edge}_through $launch_output \
            -to [get_pins -of_objects $stage -filter "name == D"] -group_path_count 4 -endpoint_path_count 4]
        if {[llength $ends] == 0} {
            puts "select_delays: FAIL, no path from [get_full_name $launch_output] to [get_full_name $stage]/D"
            exit 1
        }
        foreach end $ends {
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            dict set clocks $name [get_name [$end target_clk]] [expr {[$end target_clk_delay] * 1e12}]
        }
        dict set selects $name $rate $arrival
        puts [format "select_delays: to %s, select at %s D %.3f ps" $rate $name $arrival]
    }
}

# Time the rate register's clock from both sources, on the paths from the enables
set ends [find_timing_paths -path_delay $delays -to [get_pins -of_objects $rate_register -filter "name == D"] \
    -group_path_count 8 -endpoint_path_count 8]
foreach end $ends {
    dict set clocks rate_register [get_name [$end target_clk]] [expr {[$end target_clk_delay] * 1e12}]
}

# Take each stage's clock from the source that the bench counts it on
set clock_sources {clk_a_side clk_a clk_b_side clk_b rate_register clk_a rate_register clk_b}
set clock_figures {}
foreach {name clock} $clock_sources {
    if {![dict exists $clocks $name $clock]} {
        puts "select_delays: FAIL, $clock reaches no clock pin of the $name first stage"
        exit 1
    }
    set delay [dict get $clocks $name $clock]
    lappend clock_figures [format %.3f $delay]
    puts [format "select_delays: %s clock at %s CLK %.3f ps" $clock $name $delay]
}

# Write the figures in the order of the bench's plusargs
set select_figures {}
foreach name {clk_a_side clk_b_side} {
    foreach rate {A B} {
        lappend select_figures [format %.3f [dict get $selects $name $rate]]
    }
}
set file [open $output w]
puts $file "select_delay_ps [join $select_figures ,]"
puts $file "clock_delay_ps [join $clock_figures ,]"
close $file
puts "select_delays: $delays delays of $netlist from $sdf written to $output"
