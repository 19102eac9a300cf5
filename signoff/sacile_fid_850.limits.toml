# Sacile-FID sign-off limits of the 850 MHz grade, from the specification: rate A at
# 850 MHz (3.4 GBd, period 1.176 ns), and every other limit as at 800 MHz
kind = "block"
kit = "asap7"

# Size bar: twice the estimated 50,000 placed cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Rate clocks: 3% setup uncertainty, 10 ps hold, in every mode that clocks anything with them
[[timing.clock]]
name = ["clk_a"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.03528]

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

# Register and scan clocks
[[timing.clock]]
name = ["reg_clk"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Generated clock at the scan mux output, where the constraints define one
[[timing.clock]]
name = ["core_clk"]
modes = ["rate_a"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.03528]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["rate_b"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

# Symbol input: 40% of the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["rate_a"]
input_ns = [0.0, 0.4704]

[[timing.port]]
name = ["s_axis_*"]
modes = ["rate_b"]
input_ns = [0.0, 0.640]

# Output: 50% of the period
[[timing.port]]
name = ["m_axis_*"]
modes = ["rate_a"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["m_axis_*"]
modes = ["rate_b"]
output_ns = [0.0, 0.800]

# Register port: 5 ns each way
[[timing.port]]
name = ["reg_*"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in the rate modes, where they are timed at all
[[timing.port]]
name = ["scan_*"]
modes = ["rate_a", "rate_b"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

# Every port in scan shift: 40% of the 10 ns scan period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads for every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: four symbols per core clock in either rate mode
[[goal]]
figure = "bench_min_symbols_per_clock"
min = 4.0

# Outline: the L sized for 54% starting utilization of its free area (the L less
# the SRAM block), as frozen with the RTL; the figure is the bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 40000

# Workload power in the grade: a quarter below the 46.4 mW of release 1.4, with each
# SRAM clocked only when accessed and counted at the specification's 1.2125 mW besides
[[goal]]
figure = "power_mw"
max = 34.7
