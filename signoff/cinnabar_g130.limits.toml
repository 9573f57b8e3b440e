kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 31,000-cell estimate
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
size_ratio = 1.0
# 2% per rail at 1.25 times the workload power, static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# 130 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "bscan"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# clk / 4
[[timing.clock]]
name = "line_clk"
modes = ["func", "mbist", "bscan"]
period_ns = 30.768
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist", "bscan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist", "bscan"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "bscan"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["smp_data*", "smp_word*", "smp_valid", "smp_ping"]
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = ["line_data*", "line_valid", "line_start"]
modes = ["func", "mbist"]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]
against = "pin"

[[goal]]
figure = "bench_max_block_cycles"
max = 6000

# outline fixed at RTL freeze: core at 52% utilization, square die
[[goal]]
figure = "die_area_um2"
max = 5730000
