# Sacile-FID synthesis

# The make include passes the design through the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDE, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, CLK_A_PERIOD
# and, for trials, SYNTH_PERIOD_PS (one period for every clock).
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set threads [setting SYNTH_THREADS 8]
set library_dir [setting SYNTH_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
file mkdir $out
set_thread_count $threads

# Read the slow corner in three flavours
# RVT comes first because the kit cells in the RTL are RVT, and the first file sets the units.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $library_dir/fakeram_256x64.lib
read_liberty {*}$libraries

# Keep flops to those with scan twins
# DFFHQNx1 to x3 become SDFHx1 to x3 after the floorplan. The set/reset flop serves the few
# asynchronous registers that stay off the chains. Weak xp cells and cells with more than
# one output flavour of clock gate stay barred as in the kit.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*
    *xp*_ASAP7* *x1p*_ASAP7*
}

# Keep registers by name for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set include_dirs [setting SYNTH_INCLUDE " "]
foreach dir $include_dirs { read_rtl -include $dir }
read_rtl -top $top {*}[setting SYNTH_FILES]

# Read the rate A constraints
# The SDC sources the port budget helper from /opt/signoff and takes the rate A period
# from CLK_A_PERIOD, which must be set, since a line that fails is only a warning here.
setting CLK_A_PERIOD
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the hand-placed kit cells of the clock path and the rate register's gate
foreach pattern {*u_clock_mux* *u_reg_clock_select* *u_core_reset_sync* *u_reg_reset_sync* *u_reg_power_on_sync* *u_rate_register.u_gate*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} { set_dont_touch $cells }
}

# Build for the real clock unless a trial names a period
set period [setting SYNTH_PERIOD_PS none]
if {$period eq "none"} {
    synthesize -effort medium -goal balanced
} else {
    synthesize -effort medium -goal balanced -period $period
}

# Write the netlist and the records
write_netlist $out/synth.v
write_register_record -flat $out/registers.tsv
report_results
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_results > $out/results.rpt
