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
set sram_lef $platform/lef/$sram_master.lef
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $platform/lib/NLDM/$sram_master.lib

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::sram_lef
    foreach lib $::slow_libs { read_liberty $lib }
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
set notch_width_share 0.40
set notch_height_share 0.45

# SRAM block
# Two rows of four at the east end of the lower leg, flush with the south edge. Each pair
# faces its pins across a channel wide enough for rows that get taps.
set sram_channel 17.28
set sram_halo 1.08
set output_strip 10.8

# Scan
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R
