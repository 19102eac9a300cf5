# Sacile-FID constraints, ECO 2
# Times in ps. Read after each mode's own file.

# Rate register and the mux enables
set rate_register [get_cells u_registers.core_rate*]
set enable_a [get_cells u_clock_mux.enable_a*]
set enable_b [get_cells u_clock_mux.enable_b*]

# Mode
# The mode's own file sets which clock reaches the core tree: clk_a or clk_b through the
# join's case analysis, or scan_clk through the scan mux.
set rate_clock_pin [get_pins [get_full_name $rate_register]/CLK]
set core_clocks [lsort [lmap clock [get_property $rate_clock_pin clocks] {get_name $clock}]]
if {$core_clocks ni {clk_a clk_b scan_clk}} {
    error "eco2.sdc: the rate register is clocked by {$core_clocks}, not by one of clk_a, clk_b and scan_clk"
}

if {$core_clocks eq "scan_clk"} {
    # Both enables in scan shift
    # The rate register is a scan flop, and scan_en selects its scan input here, so what
    # the enables put on its data input is never taken. The paths are false for hold and
    # keep the mode file's crossing bound of one clk_a cycle for setup, which sign-off
    # asks of every crossing.
    set clk_a_period [get_property [get_clocks clk_a] period]
    set_max_delay $clk_a_period -ignore_clock_latency -from [list $enable_a $enable_b] -to $rate_register
    set_false_path -hold -from [list $enable_a $enable_b] -to $rate_register
} else {
    # Same-clock enable in rate A or B
    # The enable is launched at the pin and the rate register is clocked through the tree,
    # so the hold check fails by most of the insertion delay. It is false for hold. The clock
    # gate latched the enable low before the edge that raises it, so that edge never reaches
    # the core, and on the last edge, which arrives after the enable falls, the register's
    # input is the same for either value of the enable. The switch simulation asserts both
    # at every edge of each source. Setup keeps a bound of one core cycle. The other side's
    # enable is a crossing, bounded in the mode's own file.
    set same_enable [expr {$core_clocks eq "clk_a" ? $enable_a : $enable_b}]
    set core_period [get_property [get_clocks $core_clocks] period]
    set_max_delay $core_period -ignore_clock_latency -from $same_enable -to $rate_register
    set_false_path -hold -from $same_enable -to $rate_register
}
