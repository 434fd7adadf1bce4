# Stilbite-DET tile: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 26,000 cells
cells = 52000

[limits]
size_ratio = 1.0
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Area recovery: the routed tile's cells of release 2.1 (7,003 um2) at the
# specification's 58% give a die of about 12,580 um2 (13,056 um2 before)
[[goal]]
figure = "die_area_um2"
max = 12700

# Power: typical corner, the stream workload; release 2.1 reached 11.36 mW
# (14.51 mW in release 2.0), and area recovery keeps that gain
[[goal]]
figure = "power_mw"
max = 11.7
