# Sacile-FID ECO 2 netlist change

# Map the rate register onto the core clock mux's west island
# next rate = !enable_a & (enable_b | rate) = AOI21(!enable_b, !rate, enable_a). The
# enable flops give !enable_b on QN, enable_a is the clock gate's own enable, and the
# spare flop gives !rate on QN, the polarity of the synchronizer's QN that it replaces.
set rate_flop spare_00_flop_0
set rate_gate spare_00_aoi21
set rate_bar [eco_net_on $rate_flop QN]
eco_connect $rate_gate A1 [eco_net_on {u_clock_mux.enable_b$_DFF_PN0_} QN]
eco_connect $rate_gate A2 $rate_bar
eco_connect $rate_gate B [eco_net_on u_clock_mux.u_gate_a.u_icg ENA]
eco_connect $rate_gate Y [eco_new_net eco2_rate_next]
eco_connect $rate_flop D [eco_net_on $rate_gate Y]

# Move the rate change's loads from the synchronizer to the rate register
# The synchronizer keeps its cells and its place in the scan chain.
set synchronized [eco_net_on {u_registers.u_rate_sync.second_stage$_DFF_P_} QN]
foreach load [eco_functional_loads $synchronized] {
    eco_connect {*}$load $rate_bar
}
