# Stilbite-DET tile with three MAC units: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the 35,000 cells of the tile with three MAC units
cells = 70000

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

# Area recovery: the routed tile's cells of release 2.1 (7,578 um2) at the
# specification's 58% give a die of about 13,590 um2 (14,115 um2 before)
[[goal]]
figure = "die_area_um2"
max = 13700

# Power: typical corner, the stream workload; release 2.1 reached 14.64 mW
# (17.27 mW in release 2.0), and area recovery keeps that gain
[[goal]]
figure = "power_mw"
max = 15.0
