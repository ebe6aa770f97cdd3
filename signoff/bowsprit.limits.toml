kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: the first synthesis gave 53,548 logic cells at 24 phases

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
ir_drop_pct = 1.6                   # 2% at 1.25 times full-load power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "sample_clk"
modes = ["func", "bist"]
period_ns = 38.461
uncertainty_ns = [0.05, 1.154]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# TRANSCEIVER PORT
[[timing.port]]
name = "trx_*"
modes = ["func", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
load_ff = 10000
against = "pin"

# JTAG
[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 35.0]
against = "pin"

# SEARCH THROUGHPUT
[[goal]]
figure = "bench_grid_cycles"
max = 91000                         # one dwell at L = 1,024 with 24 phases: 22 passes of 4,096 cycles and the last FFT

# OUTLINE
# Fixed at RTL freeze: a square core of 2,298.24 um at 52% utilization in a die of 3,084.48 um.
[[goal]]
figure = "die_area_um2"
max = 9514017
