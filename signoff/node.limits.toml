# Stilbite-DET node: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 15,000 cells of the top level
cells = 30000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["prior_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Block period against 16 + 336 / MAC_UNITS cycles
[[goal]]
figure = "block_period_ratio"
value = "bench_block_cycles / (16 + 336 / bench_mac_units)"
max = 1.0

[[goal]]
figure = "bench_mac_units"
min = 2
max = 4

[[goal]]
figure = "bench_chain_latency_cycles"
max = 35

# Area recovery: tiles at 58% of their routed cells of release 2.1 and the
# strip at 52% give a die of about 276,000 um2 (284,459 um2 before)
[[goal]]
figure = "die_area_um2"
max = 278000

# Power: typical corner, tiles included; release 2.1 reached 232.4 mW
# (283.0 mW in release 2.0), and area recovery keeps that gain
[[goal]]
figure = "power_mw"
max = 240
