# Cambric-MWF chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: one lane, 80,945 logic cells at RTL freeze (the first estimate
# of about 33,000 for two lanes assumed a far smaller lane); sign-off holds the
# synthesized count to 1.5 times this figure
cells = 81000

[limits]
# 2% of 1.08 V at 1.25 times the power virus, and static drop is linear in current
ir_drop_pct = 1.6

[power]
workload = "test=virus"
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock, 135.168 MHz from the clk pad, 25 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist", "capture"]
period_ns = 7.3982
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# host link in, 67.584 MHz forwarded by the host
[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 14.7964
uncertainty_ns = [0.05, 0.444]

# link out, core clock divided by two and forwarded
[[timing.clock]]
name = "core_div2_clk"
modes = ["func", "bist"]
period_ns = 14.7964
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 14.7964
uncertainty_ns = [0.05, 0.444]

# SPI, 10 MHz
[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# host link ports, 65% of the link period outside the chip
[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
load_ff = 5000

[[timing.port]]
name = "tx_*"
modes = ["func", "bist"]
output_ns = [0.0, 9.6]
load_ff = 5000

# SPI ports
[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
load_ff = 5000

# scan shift on the link data pads, 40% of the shift period outside the chip
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 5000

[[timing.port]]
name = "*"
load_ff = 5000

# throughput: a bin takes 96/LANES core cycles in steady state
[[goal]]
figure = "lane_cycles_per_bin"
value = "bench_bin_cycles * bench_lanes"
max = 96.0

# hearing path delay, last input word to last output word
[[goal]]
figure = "bench_max_latency_us"
max = 120.0

# outline at 53% core utilization, from the frozen RTL: a square die of
# 2,933.28 um; the floor is the die at which utilization would reach 54%
[[goal]]
figure = "die_area_um2"
min = 8478000.0
max = 8604132.0
