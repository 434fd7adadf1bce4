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
# Ring and chain ports keep 350 ps inside the tile on each side in the
# functional mode. Of the 70
# ps of minimum delay that a link owes at the fast corner, the entry side
# takes 20 ps and the exit side 50 ps, with the 10 ps hold uncertainty in
# the outside delay. The stop signal takes 230 ps at chain_in_stop and 370
# ps at chain_out_stop in the functional mode, and its minimum delay on
# the entry side.
[[timing.port]]
name      = ["chain_in_stop", "chain_out_stop"]
modes     = ["func"]
input_ns  = [-0.040, 0.63]
output_ns = [-0.010, 0.77]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# The valid bits of the chain split their 700 ps as 390 ps at chain_in_valid,
# which enters the early chain entry gate, and 310 ps at chain_out_valid.
[[timing.port]]
name      = ["chain_in_valid", "chain_out_valid"]
modes     = ["func"]
input_ns  = [-0.010, 0.61]
output_ns = [-0.040, 0.69]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["chain_in_stop", "chain_out_stop"]
modes     = ["shift"]
input_ns  = [-0.040, 0.70]
output_ns = [-0.010, 0.70]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["ring_*", "chain_*"]
modes     = ["func"]
input_ns  = [-0.010, 0.65]
output_ns = [-0.040, 0.65]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["ring_*", "chain_*"]
modes     = ["shift"]
input_ns  = [-0.010, 0.70]
output_ns = [-0.040, 0.70]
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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Activity of the sustained stream, six blocks over two iterations, as in
# the node's workload. The node counts every tile at this run's figure.
[power]
workload = "case=stream"

# ----------------------------------------------------------------------------
# Faults in the project's own checks
# ----------------------------------------------------------------------------
# Each own check runs in the copy on one damaged input, with its work files
# kept in the copy's build folder.
[[fault]]
name    = "scan_shift_tile_cut_link"
build   = "python3 tests/faults/damage_netlist.py scan-link build/tile/final.v --module stilbite_tile"
command = "make -s check-scan-tile CHECK_DIR='$(CURDIR)/build/checks'"
says    = "reaches no scan input, latch or scan output"
needs   = ["build/tile/final.v"]

# The chain still traces here, and only the shift simulation sees the fault.
[[fault]]
name    = "scan_shift_tile_enable_tied"
build   = "python3 tests/faults/damage_netlist.py scan-enable build/tile/final.v --module stilbite_tile"
command = "make -s check-scan-tile CHECK_DIR='$(CURDIR)/build/checks'"
says    = "chains wrong"
needs   = ["build/tile/final.v"]

[[fault]]
name    = "reset_xcheck_tile_exit_register"
patch   = "tests/faults/tile_exit_valid_reset.patch"
command = "make -s check-xcheck-tile CHECK_DIR='$(CURDIR)/build/checks'"
says    = "unknown samples of the control outputs"
needs   = ["build/tile/final.v"]

[[fault]]
name    = "vt_share_tile_slvt_buffers"
build   = "python3 tests/faults/damage_netlist.py slvt build/tile/final.v --module stilbite_tile"
command = "make -s check-vt-tile"
says    = "SLVT share above 25%"
needs   = ["build/tile/final.v"]

# The node's flat timing and skew read the sign-off run's own extraction
# and effective SDC, which a fault copy does not hold, so the tile's func
# mode at SS on the flow's SPEF stands for both scripts. The timing fault
# leaves a setup uncertainty meant for a slower clock at the end of the SDC.
[[fault]]
name    = "flat_timing_tile_uncertainty"
build   = 'printf "\nset_clock_uncertainty -setup 80 [get_clocks core_clk]\n" >> constraints/tile_func.sdc'
command = "make -s check-timing-tile-func-ss CHECK_DIR='$(CURDIR)/build/checks' TILE_SPEF_SS=build/tile/final.spef"
says    = "CHECK FAIL flat_timing_tile_func_ss: setup WNS"
needs   = ["build/tile/final.v", "build/tile/final.spef"]

[[fault]]
name    = "clock_skew_tile_delay_cell"
build   = "python3 tests/faults/damage_netlist.py clock-leaf build/tile/final.v --module stilbite_tile"
command = "make -s check-skew-tile-func-ss CHECK_DIR='$(CURDIR)/build/checks' TILE_SPEF_SS=build/tile/final.spef"
says    = "ps over 100.0 ps"
needs   = ["build/tile/final.v", "build/tile/final.spef"]

# The floorplan check runs as its own stage, without remaking the placement.
[[fault]]
name    = "floorplan_tile_pin_side"
build   = "make -s --eval='fault-pin: ; env $(TILE_ENV) $(LAYOUT) tests/faults/move_tile_pin.tcl' fault-pin"
command = "make -s -o tile-place tile-check"
says    = "FAIL  1 pins off their edge"
needs   = ["build/tile/place.odb"]

# A tile floorplanned for 40%, as a half-empty outline would be, fails the
# utilization band of the floorplan check.
[[fault]]
name    = "floorplan_tile_utilization"
build   = "sed -i 's/^set utilization  0.58/set utilization  0.40/' flow/tile/floorplan.tcl && make -s tile-place"
command = "make -s -o tile-place tile-check"
says    = "utilization            FAIL"
needs   = ["build/tile/synth.v"]
