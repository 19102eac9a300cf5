# Sacile-FID clock mux trial

source flow/settings.tcl
set source $::env(TRIAL_SOURCE)
set edits $::env(TRIAL_EDITS)
read_views
read_db $source/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set changed {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "pulse_trial: no instance $name" }
    return $inst
}

proc swap {name master} {
    set inst [find_inst $name]
    set new [$::db findMaster $master]
    if {$new eq "NULL"} { error "pulse_trial: no cell $master" }
    puts "pulse_trial: $name [[$inst getMaster] getName] to $master"
    $inst swapMaster $new
}

# Move a pin of an instance to another net, and list both nets for new wires
proc reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::changed [$old getName] [$net getName]
}

# Apply the edits
# A swap keeps the extracted wires, since the pins stay where they were. A changed net
# loses its extracted wires and is estimated from the placement.
foreach edit $edits {
    lassign [split $edit =] key value
    switch $key {
        gate_on_pin {
            foreach side {a b} {
                set clock_pin [[find_inst u_clock_mux.u_gate_$side.u_icg] findITerm CLK]
                reconnect $clock_pin [[$block findBTerm clk_$side] getNet]
                puts "pulse_trial: u_gate_$side clocked from pin clk_$side"
            }
        }
        rate_root {
            foreach side {a b} {
                foreach iterm [[[$block findBTerm clk_$side] getNet] getITerms] {
                    set load [$iterm getInst]
                    if {[string match BUF* [[$load getMaster] getName]]} { swap [$load getName] $value }
                }
            }
        }
        select_clock_pin {
            set select [find_inst $core_clock_root]
            set clock_pin [$select findITerm A1]
            set other_pin [$select findITerm $value]
            set clock_net [$clock_pin getNet]
            set other_net [$other_pin getNet]
            reconnect $clock_pin $other_net
            reconnect $other_pin $clock_net
            puts "pulse_trial: scan mux clock on $value"
        }
        core_root {
            set root_net [[[find_inst $core_clock_root] findITerm Y] getNet]
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal]} { swap [[$iterm getInst] getName] $value }
            }
        }
        gate {
            swap u_clock_mux.u_gate_a.u_icg $value
            swap u_clock_mux.u_gate_b.u_icg $value
        }
        join { swap u_clock_mux.u_join $value }
        select { swap $core_clock_root $value }
        none {}
        default { error "pulse_trial: unknown edit $edit" }
    }
}

# Estimate every net and save the trial
# The estimates of the changed nets replace their extracted wires in the trial's SPEF.
set_wire_values
estimate_parasitics -placement -spef_file $build/estimate.spef
write_db $build/final.odb
write_def $build/final.def
set changed [lsort -unique $changed]
set output [open $build/changed_nets.txt w]
puts -nonewline $output [join $changed \n]
close $output
puts "pulse_trial: [llength $changed] nets estimated ([join $changed {, }])"
