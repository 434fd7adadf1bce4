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

# Outline at RTL freeze: the routed tile's cells at the specification's 58%
[[goal]]
figure = "die_area_um2"
max = 13300

# Power recovery: typical corner, the stream workload (14.51 mW before)
[[goal]]
figure = "power_mw"
max = 13.0
