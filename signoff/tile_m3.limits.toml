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

# Outline: the tile with three MAC units at the specification's 58%
[[goal]]
figure = "die_area_um2"
max = 14500

# Power recovery: typical corner, the stream workload (17.27 mW before)
[[goal]]
figure = "power_mw"
max = 15.5
