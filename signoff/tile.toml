# ============================================================================
# tile.toml  Sign-off configuration of the tile
# ============================================================================
include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets inside the node
# ----------------------------------------------------------------------------
# Ring and chain ports keep 300 ps inside the tile on each side, and at least
# 35 ps of minimum delay at the fast corner, which the -25 ps minimum outside
# delay enforces with the 10 ps hold uncertainty.
[[timing.port]]
name      = ["ring_*", "chain_*"]
input_ns  = [-0.025, 0.70]
output_ns = [-0.025, 0.70]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# Reset, scan, test and position ports come from registers or ties of the top.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan, and the chains are flushed by the project's own shift simulation"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain leaves the tile through a lockup latch, so that the next tile's chain can take the data half a cycle later"
