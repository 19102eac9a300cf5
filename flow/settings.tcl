# Sacile-FID flow settings

set design sacile_fid
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set mode_sdc {rate_a constraints/rate_a.sdc rate_b constraints/rate_b.sdc scan_shift constraints/scan_shift.sdc}
set main_sdc constraints/rate_a.sdc

# Kit views at the slow corner
# The SRAM has a typical view only; its arcs get the 10% derate in every stage.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_master fakeram_256x64
# Each SRAM's clock gate drives the macro's clock pin, some 25 fF with its wire.
set sram_gate_cell ICGx4_ASAP7_75t_R
set sram_lef $platform/lef/$sram_master.lef
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $platform/lib/NLDM/$sram_master.lib

# Kit views at the fast corner
# Hold is repaired at SS and FF together. The SRAM's typical view serves both corners.
set fast_libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]] 0]
    }
}
lappend fast_libs $platform/lib/NLDM/$sram_master.lib

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::sram_lef
    foreach lib $::slow_libs { read_liberty $lib }
}

# Both corners and every mode, for the stages from the clock tree on
# The first mode takes the corners' own scenes (ss, ff); the others get scenes named by mode.
proc read_corner_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::sram_lef
    define_corners ss ff
    foreach lib $::slow_libs { read_liberty -corner ss $lib }
    foreach lib $::fast_libs { read_liberty -corner ff $lib }
}

# A mode's scenes must stand before its constraints are read, since the port budgets
# take the mean clock arrival from the scenes that time that clock.
proc read_modes {} {
    set first 1
    foreach {mode sdc} $::mode_sdc {
        if {!$first} {
            set_mode $mode
            define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
            define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
        }
        read_sdc -mode $mode $sdc
        set first 0
    }
    set_mode [lindex $::mode_sdc 0]
}

proc mode_scenes {mode} {
    if {$mode eq [lindex $::mode_sdc 0]} { return {ss ff} }
    list ${mode}_ss ${mode}_ff
}

# Worst setup and hold slack of each scene, on one line for the log
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text { report_checks -scenes $name -path_delay $delay -format end -group_path_count 1 }
            set worst ""
            foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            dict set found $check $worst
        }
        puts "$stage: $name setup [dict get $found setup] hold [dict get $found hold]"
    }
}

# Wire values for placement parasitics
# The derates for OCV and the SRAM's typical view are in the constraints.
proc set_wire_values {} {
    source $::platform/setRC.tcl
}

# Rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M5-M7
set top_layer M7
set core_margin 2.16

# Floorplan targets
# The standard cells with scan fill this share of the free area, the L less the SRAM
# block and its halos. The notch at the north-east holds the clock-generation block.
set utilization 0.54
set aspect 1.03
# The core of release 1.1, sized then by the target above from release 1.0's netlist, is
# kept so that the outline, notch, pins, SRAM places and grid stay as the top knows them.
set frozen_core {191.592 197.640}
set notch_width_share 0.40
set notch_height_share 0.45

# SRAM block
# Two rows of four at the east end of the lower leg, flush with the south edge. Each pair
# faces its pins across a channel wide enough for rows that get taps.
set sram_channel 17.28
set sram_halo 1.08
# The rows stand 12 M4 tracks apart: the lowest pin of a north macro lies 48 nm above its
# edge, too close to the south macro's M4 obstruction for any wire to leave it. A whole
# number of tracks keeps the north macros' pins on the M4 grid.
set sram_row_gap 0.576
set output_strip 10.8

# Scan
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R

# Spare cells
# Islands on a grid over the rows, and two more beside the core clock mux, the register
# clock mux, the register port and the formatter, where the ECOs so far have fallen. The
# kit has no two-input mux, so an AO22 with the island's inverter stands in for one.
set spare_island {
    {inv_0 INVx1_ASAP7_75t_R} {inv_1 INVx1_ASAP7_75t_R} {nand2_0 NAND2x1_ASAP7_75t_R}
    {nand2_1 NAND2x1_ASAP7_75t_R} {nor2_0 NOR2x1_ASAP7_75t_R} {nor2_1 NOR2x1_ASAP7_75t_R}
    {aoi21 AOI21x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R} {xor2 XOR2x1_ASAP7_75t_R}
    {ao22 AO22x1_ASAP7_75t_R} {buf BUFx2_ASAP7_75t_R} {flop_0 SDFHx1_ASAP7_75t_R}
    {flop_1 SDFHx1_ASAP7_75t_R}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_pitch 22.0
set spare_clearance 2.0
set spare_mux_offset 6.0
set spare_fill_reach 20.0
set spare_dense_units {
    "register clock mux" u_reg_clock_select.*
    "register port" u_reg_port.*
    formatter u_frame_buffer.previous_word*
    formatter u_frame_buffer.m_axis_*
}

# Clock tree
# Every cell of the clock path is SLVT: the four cells ahead of the tree and the trunk
# to the far corner leave little of the 350 ps insertion budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_rate_root_buffer BUFx4f_ASAP7_75t_SL
set clock_flavour SL
set clock_max_skew 40
set clock_max_slew 70
set clock_mux_cells u_clock_mux.*
set core_clock_root u_clock_mux.u_scan_select.u_select
set kept_cells u_registers.u_rate_register.u_gate
set register_clock_root u_reg_clock_select.u_select

# Timing repair
# fakeram inputs need about 50 ps of hold at every corner, which takes chains of buffers.
set setup_margin 10
set hold_margin 15
# The hold buffers (HBxp67) are freed from the kit's bar on weak cells for that.
set dont_use_cells {DFFHQx4_* DFFLQ* *xp*_ASAP7* *x1p*_ASAP7* ICG* SDFL* DHL*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25
set route_threads 8
set route_time_limit 3600

# Fill
# Each threshold flavour needs fillers of its own implant.
set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Give every input port a buffer of its own
# Synthesis buffers most ports; an input that still meets logic directly (a synchronizer,
# the clock select's gate, the scan chain's first flop) gets a buffer in front of all its
# loads, so that each port sees one known input load. scan_clk meets the clock selects'
# gates ahead of any tree, so it is buffered too; the clock tree's root buffers sit at the
# three functional clock inputs. Placement calls it, and global routing again after repair.
proc buffer_input_ports {} {
    set block [ord::get_db_block]
    set tree_roots {clk_a clk_b reg_clk}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $tree_roots} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set pins {}
        foreach iterm $loads { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
        regsub -all {[^A-Za-z0-9]} [$bterm getName] _ name
        set suffix ""
        while {[$block findInst port_buffer_$name$suffix] ne "NULL"} { set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}] }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
            -buffer_name port_buffer_$name$suffix -net_name ${name}_buffered$suffix
        incr count
        puts "port_buffer: [$bterm getName] ([llength $loads] loads)"
    }
    puts "port_buffers: $count inputs buffered"
}

# Put each input's buffer at its pin
# The placer pulls a port buffer toward its loads, up to 100 um from a west pin, and the
# timing models' lumped pin load then misses that wire by up to 3.4 ps at the top. Each
# input on the west or south edge that drives one buffer gets it in the row next to the
# pin; the legalizer takes it from there.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
        set buffer [lindex $loads 0]
        set pin [$bterm getBBox]
        set width [[$buffer getMaster] getWidth]
        if {[$pin xMin] <= [$core xMin]} {
            set x [$core xMin]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } elseif {[$pin yMin] <= [$core yMin]} {
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
            set y [$core yMin]
        } else {
            continue
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "port_buffers: $count input buffers put at their pins"
}

# Put each output's driver at its pin
# The placer leaves some output flops west of the SRAM block, and a port net of 90 um
# from an inverter placed there moved the timing model's clock-to-output by 2.2 ps
# against the routed block at SS. Each output on the east or south edge whose driver is
# a buffer or inverter that drives the port alone gets that driver in the row next to
# the pin, so the long wire lies inside the block's timing arc; the legalizer takes it
# from there.
proc place_output_drivers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        if {[$driver isFixed]} continue
        set pin [$bterm getBBox]
        set width [[$driver getMaster] getWidth]
        if {[$pin xMax] >= [$core xMax]} {
            set x [expr {[$core xMax] - $width}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } elseif {[$pin yMin] <= [$core yMin]} {
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
            set y [$core yMin]
        } else {
            continue
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr count
    }
    puts "port_buffers: $count output drivers put at their pins"
}

# Hand-off check
# A model figure may differ from the routed block's by this much (ps), a fifth of the hold
# uncertainty. The top's input drivers load the models' lumped pin capacitance instead of
# the routed port nets, which moves the figures by about a picosecond.
set handoff_tolerance 2.0

# Port groups and the edges that hold their pins
set pin_edges {
    s_axis_* west
    m_axis_* east
    reg_* south
    rst_n south
    scan_* south
    clk_a notch
    clk_b notch
}

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
    }
    return $names
}

# Setup and hold at each input and clock to output at each output, per clock
# Every figure counts from the clock edge at the clock port, ahead of its driver, so that
# the routed block and its timing model at a top give the same figure for the same timing.
# An input counts from its own arrival at the port, driver included. That arrival differs
# between rise and fall, so both edges are kept at every endpoint. A figure that rests only
# on path exceptions is marked, since the models leave out exceptions that end at a clock.
proc port_figures {ports} {
    set figures {}
    set clock_ports [clock_port_names]
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            foreach {kind delay} {setup max hold min} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 8]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end is_output_delay]} continue
                    set clock [get_property $end endpoint_clock]
                    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
                    set start [[$end path] start_path]
                    set data [expr {[[$end path] arrival] - [$start arrival]}]
                    set latency [expr {[$end target_clk_delay] + [$end crpr]}]
                    if {$kind eq "setup"} {
                        set value [expr {([$end margin] + $data - $latency) * 1e12}]
                    } else {
                        set value [expr {([$end margin] - $data + $latency) * 1e12}]
                    }
                    set exception [$end is_path_delay]
                    dict lappend found [list $name $kind $clock] [list $value $exception]
                }
            }
        } else {
            foreach clock [all_clocks] {
                foreach {kind delay} {output_max max output_min min} {
                    set ends [find_timing_paths -from $clock -to $port -path_delay $delay -endpoint_path_count 50]
                    foreach end $ends {
                        if {[$end is_unconstrained]} continue
                        set target [get_property $end endpoint_clock]
                        if {$target eq "" || [get_name $target] ne [get_name $clock]} continue
                        set value [expr {[[$end path] arrival] * 1e12}]
                        dict lappend found [list $name $kind [get_name $clock]] [list $value [$end is_path_delay]]
                    }
                }
            }
        }
    }
    if {![info exists found]} { return {} }

    # Keep the worst path of each port, check and clock, an exception only where nothing else is timed
    dict for {key values} $found {
        set kind [lindex $key 1]
        set plain [lsearch -all -inline -index 1 $values 0]
        set exception [expr {[llength $plain] == 0}]
        if {!$exception} { set values $plain }
        set numbers [lmap value $values { lindex $value 0 }]
        if {$kind in {setup hold output_max}} {
            set worst [tcl::mathfunc::max {*}$numbers]
        } else {
            set worst [tcl::mathfunc::min {*}$numbers]
        }
        lappend figures [list {*}$key $worst $exception]
    }
    return $figures
}

# Time every port against every clock
# The figures do not depend on the port budgets, so a zero delay on each clock is added to
# find the paths that the budgets of a mode leave unrelated.
proc relate_ports_to_clocks {} {
    set clock_ports [clock_port_names]
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
}
