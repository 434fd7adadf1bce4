# ============================================================================
# node_m3.toml  Sign-off configuration of the node with three MAC units
# ============================================================================
include = "signoff/node_m3.limits.toml"
design  = "designs/node_m3.json"

[files]
synth = "build/node_m3/synth.v"
def   = "build/node_m3/final.def"
gds   = "build/node_m3/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/node_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/node_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "stilbite_tile"
lef  = "build/tile_m3/stilbite_tile.lef"
gds  = "build/tile_m3/final.gds"
lib  = { slow = "build/tile_m3/stilbite_tile_slow.lib", typical = "build/tile_m3/stilbite_tile_typical.lib", fast = "build/tile_m3/stilbite_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The status flag is polled by the chip's controller, and the scan and test
# ports carry data only in shift, so each gets half a core cycle outside.
[[timing.port]]
name      = ["status_error", "scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The tester gets half a shift cycle on each side.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a node scan chain enters a tile or crosses from the fabric domain to the core domain"

[[allow]]
what   = "unread_input"
names  = ["prior_tdata[30]", "prior_tdata[31]", "prior_tdata[62]", "prior_tdata[63]", "prior_tdata[94]", "prior_tdata[95]", "prior_tdata[126]", "prior_tdata[127]"]
reason = "bits 31 and 30 of each 32-bit prior field carry nothing, as the specification's section 8.2 states"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through the reset synchronizers"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan_in carries data only in shift mode; in functional mode scan_en deselects every SI pin behind the first tiles' scan inputs, so their setup is not timed there, and the tile's equivalence proof with scan_en held at 0 shows that no tile register depends on scan_in"

[[crossing]]
scheme = "synchroniser"
from   = ["u_store.u_fifo.read_gray", "u_store.u_fifo.write_gray"]
reason = "Gray-coded pointers of the load FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_store.u_fifo.storage[*].value"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and it is held until the read pointer passes it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped and stitched into the tiles' row chains after the floorplan, and the chains are flushed by the project's own shift simulation"

# ----------------------------------------------------------------------------
# Faults in the project's own checks
# ----------------------------------------------------------------------------
# Each own check runs in the copy on one damaged input, with its work files
# kept in the copy's build folder.
[[fault]]
name    = "scan_shift_node_m3_cut_link"
build   = "python3 tests/faults/damage_netlist.py scan-link build/node_m3/final.v --module stilbite_node"
command = "make -s VARIANT=m3 check-scan-node CHECK_DIR='$(CURDIR)/build/checks'"
says    = "reaches no scan input, latch or scan output"
needs   = ["build/node_m3/final.v", "build/tile_m3/final.v"]

# The chain still traces here, and only the shift simulation sees the fault.
[[fault]]
name    = "scan_shift_node_m3_enable_tied"
build   = "python3 tests/faults/damage_netlist.py scan-enable build/node_m3/final.v --module stilbite_node"
command = "make -s VARIANT=m3 check-scan-node CHECK_DIR='$(CURDIR)/build/checks'"
says    = "chains wrong"
needs   = ["build/node_m3/final.v", "build/tile_m3/final.v"]

[[fault]]
name    = "reset_xcheck_node_m3_status_register"
patch   = "tests/faults/node_status_reset.patch"
command = "make -s VARIANT=m3 check-xcheck-node CHECK_DIR='$(CURDIR)/build/checks'"
says    = "unknown samples of the control outputs"
needs   = ["build/node_m3/final.v", "build/tile_m3/final.v"]

[[fault]]
name    = "vt_share_node_m3_slvt_buffers"
build   = "python3 tests/faults/damage_netlist.py slvt build/node_m3/final.v --module stilbite_node"
command = "make -s VARIANT=m3 check-vt-node"
says    = "SLVT share above 25%"
needs   = ["build/node_m3/final.v", "build/tile_m3/final.v"]

[[fault]]
name    = "floorplan_node_m3_pin_side"
build   = "python3 tests/faults/move_node_pin.py build/node_m3/place.def --pin status_error"
command = "make -s VARIANT=m3 node-check-floorplan"
says    = "off the edge: status_error"
needs   = ["build/node_m3/place.def"]
