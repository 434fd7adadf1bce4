# Stilbite-DET node

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Each node owns eight antennas and, on every outer
iteration, adds its interference-cancelled matched filter and its
variance-weighted Gram rows to the 256-bit chain words that pass through it.
The node is an ASAP7 hard macro at 1.0 GHz: 16 hardened tiles, one for each
user, in a 4 x 4 serpentine, and a top strip with the load parser, the block
sequencer, the ring injector and ten SRAMs.

The node and its tile are **signed off** at release 1.3: one `make
signoff` from a clean checkout of commit `05681f6` gave `SIGNOFF PASS` on the
tile and on the node, every one of the project's own checks passed, and
`signoff run --release` then passed on both levels.
[signoff/pending](signoff/pending) is empty. The weaknesses that stay
listed are under release 1.3.

![Routed node](doc/images/node.png)

*The routed node, 578.4 x 489.5 um, with the top strip and its SRAM columns
on the west edge and the 16 tiles in their serpentine (release run n18s,
drawn by `make images`).*

## Status

The figures below come from one `make signoff SIGNOFF_ARGS=--record` in a
clean checkout of commit `05681f6` with an empty `build/`, made on
2026-12-25: both levels rebuilt from RTL to GDS, the whole `signoff run` of
each level, and the project's own checks (`make checks`). The layout is that
of release 1.0, and every figure equals that of the release 1.2 runs r21s3
and n18s3. The new runs are named r21s4 and n18s4. Later commits add one
testbench case, the last node reset with a controller's receiver of 16
entries (design review, rows 51 and 54), and change documents and run
records. They change no RTL and no layout script. At commit `784f59b`
the node's bench passed 16 of 16 items on the RTL and 24 of 24 gate-level
runs on the release netlists (`signoff run --only
lock,design,bench,gatesim`), and at commit `ce50fad` the node's mutant
check passed with the two survivors of release 1.1 (`signoff run --only
lock,design,bench,mutants`). Commit `13b2ca6` joins two copies of one
load-source condition in the testbench into a function. After it, the
node's bench passed 16 of 16 items again (`signoff run --only
lock,design,bench`), and the runs ended in the same cycles as before.

The tile passed 28 checks with setup +24.0 ps at SS and hold +7.5 ps at FF.
The node passed 30 checks, DRC, LVS, equivalence, crossings, electrical,
slack, clocks, levels and goals among them, with setup +9.4 ps and hold
+11.7 ps. The project's 22 own checks passed: scan shift, reset X check and
SLVT share at both levels, and flat timing and clock skew in both modes at
SS and FF. The three Murphi models of the chain link and its controller
pass under `make model` (specification, section 12). The runs are in
[runs/runs.csv](runs/runs.csv), with a record of each that decided
something, and the release 1.3 run in
[runs/release_1_3_signoff.rst](runs/release_1_3_signoff.rst).

## Targets and results

The targets of the specification are listed against the measured results
of that run below. Sign-off figures come from the whole runs, own figures
from `make checks`.

| Target | Limit | Tile | Node |
|---|---|---|---|
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 at 1.0 GHz | +24.0 ps | +9.4 ps (tiles by their views) |
| Hold slack at SS and FF, 10 ps | >= 0 | +7.5 ps (FF) | +11.7 ps (FF) |
| Flat timing, both modes, SS and FF (own check) | >= 0 | +5.9 ps setup, +7.5 ps hold | +8.8 ps setup, +7.5 ps hold |
| Block period | 16 + 336/M = 184 for M = 2 | | 184 cycles |
| Chain latency | <= 35 cycles | 2 cycles a tile | 35 cycles |
| MAC units | 2 to 4 | 2 | 2 |
| Cells, synthesized, buffers and ties aside | tile <= 52,000, top <= 30,000 | 30,927 | 14,218 top, 509,050 with the 16 tiles |
| Clock skew across the node, tiles included (own check) | <= 100 ps | | 85.4 ps SS, 90.8 ps FF |
| Clock skew inside the tile (plan) | 20 ps | 30.0 ps sign-off figure (not met) | |
| Clock-pin slew, typical | <= 60 ps | 28.2 ps | 30.3 ps |
| Slew and capacitance | within limits | pass | pass |
| Utilization | tile 58%, strip 52% | 57.3% | strip 52.0% routed (own floorplan check) |
| Die area goal | tile <= 13,300, node <= 285,000 um2 | 12,980 um2 | 283,156 um2 |
| Outline | about 1.2 : 1 | 1.03 : 1 | 1.18 : 1 |
| Channels between tiles | <= 10 um | | 9.96 to 9.98 um |
| SLVT share | <= 25% | passes | passes |
| Static IR drop | 0.5% tile, 1.5% node | 0.14% | 0.82% |
| Signal layers | tile M1-M6, node M1-M7 | pass | pass |
| Line and branch coverage | >= 90% | 99.6%, 99.1% | 99.6%, 99.2% |
| Mutants caught | 85% / 70% control | 100% / 95%, survivor proved | 93.3% / 100%, 2 survivors proved |
| DRC, LVS | clean | pass, DRC on 36 of 144 windows | pass, DRC on 569 of 2,842 windows |
| Scan shift, reset X check | pass | pass | pass, 16 chains |

Several of the sign-off passes above judge less than the whole design, as
the notes of their checks say (integration notes, section 8). DRC runs the
deck on a sample of 10 um windows, 36 of the tile's 144 and 569 of the
node's 2,842. LVS traces the GDS's metal and vias to the cell pins and
extracts no device, because ASAP7 has no LVS deck, and at the node it takes
the SRAMs and tiles by their pins. Equivalence and the RTL comparison hold
`scan_en` at 0, and `test_mode` too at the node, and leave `scan_out`
uncompared, so the scan paths rest on the project's scan shift check. In
the tile, 624 of the RTL comparison's 33,794 points (registers of the MAC
units' products and the soft mapper's arithmetic) rest on 64 random runs
of 20,000 cycles. At the node every point is proved, with the tiles and
SRAMs compared at their inputs.

All figures are from the release 1.3 run at `05681f6` (tile run r21s4,
node run n18s4), whose figures equal those of the release 1.2 run at
`3e6c335` (runs r21s3 and n18s3). Its layout is that of the release 1.0 run
at `03b61f3` (runs r21s and n18s), whose figures differ only in the power
and the static drop. The strip utilization and the channels were read from that run's
final DEF by `scripts/check_floorplan_node.py`. The SRAM figures, the
node's power of 283.0 mW (TT, tiles on the tile testbench's stream run,
the top on the node's workload) and its static drop among them, rest on a
typical-only model and are estimates (integration notes, sections 6 and
7.3).

The whole node holds 509,050 logic cells (`all_levels_cells` of node run
n18s), which is sign-off's count of the synthesized netlists without
buffers and ties, 14,218 in the top and 30,927 in each of the 16 tiles of
run r21s. The requirements estimated about 431,000, from 26,000 cells for
each tile and 15,000 for the top. The tile's first synthesis, with three
MAC units, gave 35,932 cells, because about 10,000 of its registers (the
share and result stores, the double-buffered soft symbols and channel
column, and the stages of the 256-bit chain and ring words) do not scale
with the unit count, while a MAC unit costs about 3,400 cells. `MAC_UNITS`
was therefore set to 2, the count nearest the plan, for a block period of
184 cycles (record of runs r01 to r03, and design review, row 1, for the
third result slot). The planned size is corrected to about 31,000 cells for
each tile and 509,000 for the node. The specification's limits of 52,000
and 30,000 cells stay as they are and are met. The requirements' figure
counts placed cells, of which the layouts hold 650,104 without fill, decaps
and taps, mainly because of hold, repair, clock-tree and port buffers.

## Release 1.3

Release 1.3 is commit `05681f6`, judged by the run above: the tile **SIGNOFF
PASS** (28 checks) and the node **SIGNOFF PASS** (30 checks), with every
own check passing. `signoff run --release` was then run on each level in
the same tree and at the same commit, since the record that the run wrote
equals the committed one, and gave **SIGNOFF PASS** on the tile (29 checks) and on the node (31 checks), the
record compared. There is no ECO: the RTL, the layout scripts and the
layout are those of release 1.0. `make handoff` in the same tree built
every view of both levels, and its read-back passed.

What changed since release 1.2:

- The chain controller's rules (specification, sections 8.6, 8.8 and 9,
  design review rows 38 to 56), found by the testbench's cases and by four
  more readings of the rules. Every reset pulse of the controller is of
  both resets of every node with the load sources, no later CONFIG is
  presented until block 0 of a resent frame has left, a resend starts with
  the oldest unfinished frame, the receiver drops every word of a resent
  frame, and the watch on block 0 stops at a fall and is held while a word
  waits untaken at the controller's receiver. A controller built to the
  rules of release 1.2 can deliver a frame computed with the wrong CONFIG
  or mixed data (integration notes, section 9).
- The node testbench's controller follows these rules. Run `aborts` gained
  the first frame with both neighbours powered up late (row 34), a next
  CONFIG presented during a node reset (rows 37 and 38), fabric resets of
  one node before and after its frame opened, second aborts during a
  resend, a fall hidden behind a held neighbour, and a node held in reset
  while the watch runs. Run `credits` checks that the controller's
  receiver hands every word on once and in order. The design review's rows
  say which cases were seen to fail on a copy of the testbench with the
  former rule, and why the others cannot.
- `load_tready` is no longer said to rise after the link levels, since
  their synchronizers give no order (row 48).

Open items and weaknesses:

- The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
- The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (`formal/`).
- Model mutants that survive: in the pipeline model a credit reload of
  eight without its free-entry terms, and a sender count without
  saturation, because every reload finds the FIFO empty and no neighbour
  that follows the rules sends a ninth credit.
- The controller model lets one wave of falls cross the chain at a time and
  takes each transfer as soon as it can, and the message model lets its
  load port take a CONFIG in the first cycle after a release, which the node
  does not do. Crossing waves and freely paced sources ran past five
  minutes (specification, section 12.3). The models leave out fabric
  resets, a controller's receiver that holds words, and a second frame in
  flight, whose rules rest on the testbench.
- Rows 51, 53 and 54 have no run that tells the former rule from the new
  one, because the testbench's receiver has eight entries and the RTL
  already opened its link as row 53 now says. A later commit adds the runs
  of rows 51 and 54 (see the status above), and row 53 still has none.
- The order of `load_tready` and the link levels after a core reset is not
  guaranteed, and no RTL simulation can show a late resolving synchronizer
  (row 48).
- The node's power rests on the tiles' stream run and the node's workload
  at TT, without glitches, and the SRAMs' 43.3 mW are an estimate
  (integration notes, section 6.2).
- DRC runs on a sample of windows at both levels (see the note under the
  targets table).

## Release 1.2

Release 1.2 is commit `3e6c335`, judged by its own run from an empty build
tree (tile run r21s3, node run n18s3, record
[runs/release_1_2_signoff.rst](runs/release_1_2_signoff.rst)): the tile **SIGNOFF
PASS** (28 checks) and the node **SIGNOFF PASS** (30 checks), with every
own check passing. `signoff run --release` was then run on each level in the
same tree at `f1088e8`, which adds the recorded figures, and gave **SIGNOFF
PASS** on the tile (29 checks) and on the node (31 checks), the record
compared. There is no ECO: the RTL, the layout scripts and the layout are
those of release 1.0. `make handoff` in the same tree built every view of
both levels, and its read-back passed.

What changed since release 1.1:

- The chain controller's rules (specification, section 8.8, design review
  rows 32 to 37). The watch on block 0 runs after power-up and after every
  resend, counts from the resend and starts again at every beat that any
  node accepts, so a node reset before it has taken block 0's priors while
  both neighbours are held in reset no longer stalls the chain for good.
  The controller's own reset pulse belongs to the abort that it answers,
  and after a fabric reset of one node alone the load source sends that
  node again every packet that followed its CONFIG. A controller built to
  the rules of release 1.1 can stall the chain (integration notes, section
  9).
- The node testbench's controller follows these rules, and run `aborts`
  gained the case of row 32, which failed with the former watch, and a
  resend with a slow load source, which failed with a count of block 0's
  beats alone.
- A five-node Murphi model of the controller's rules, which fails on row 32
  with the former watch and passes with the new one (4,551,758 states,
  38 s). The message model checks progress from a quiet point instead of
  liveness with free resets, under which a stall that only a reset ends had
  passed. It now fails without the watch and passes with it (706,757
  states, 15 s).
- The tile's power comes from its stream run, six blocks over two
  iterations, instead of its first run: 14.52 mW a tile and 283.0 mW for the
  node, with the node top's static drop at 0.82 %.
- The interface's chain-link table no longer says that a credit can leave
  together with the fall of `chain_in_receiver_up` (row 22).

Open items and weaknesses at that release:

- The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
- The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (`formal/`).
- Model mutants that survive: in the pipeline model a credit reload of
  eight without its free-entry terms, and a sender count without
  saturation, because every reload finds the FIFO empty and no neighbour
  that follows the rules sends a ninth credit.
- The controller model lets one wave of falls cross the chain at a time and
  takes each transfer as soon as it can, and the message model lets its
  load port take a CONFIG in the first cycle after a release, which the node
  does not do. Crossing waves and freely paced sources ran past five
  minutes (specification, section 12.3).
- Row 34 (the first frame after power-up) and row 37 (a presented next
  CONFIG) have no testbench run of their own (design review). Both have
  runs in release 1.3.
- The node's power rests on the tiles' stream run and the node's workload
  at TT, without glitches, and the SRAMs' 43.3 mW are an estimate
  (integration notes, section 6.2).
- DRC runs on a sample of windows at both levels (see the note under the
  targets table).

## Release 1.1

Release 1.1 is commit `3050aa4`, judged by its own run from an empty build
tree (tile run r21s2, node run n18s2, record
[runs/release_1_1_signoff.rst](runs/release_1_1_signoff.rst)): the tile **SIGNOFF
PASS** (28 checks) and the node **SIGNOFF PASS** (30 checks), with every
own check passing. `signoff run --release` was then run on each level in the
same tree and gave **SIGNOFF PASS** on the tile (29 checks) and on the
node (31 checks), the record compared. There is no ECO: no model or test
showed a fault of the release 1.0 RTL, so the RTL, the layout scripts and
the layout are those of release 1.0. `make handoff` in the same tree built
every view of both levels, and its read-back passed.

What changed since release 1.0:

- Two Murphi models of the chain link, under `make model` outside CI: a
  message model of three nodes and the controller's receiver with links of
  two entries (352,608 states, 61 s) and a cycle model of one link's
  pipeline as the RTL has it (554,627 states, 140 s). Neither found a fault.
  What they check, settle and leave out is in the specification, section 12.
- A test for every row of the design review. Rows 18, 19 and 21 are cases
  of the node testbench's runs `aborts` and `credits` at the ports, row 23
  is checked at the ports in every run, and rows 23 to 25 also rest on
  assertions bound into the RTL (`make check-bind-node`, a landing check),
  because the ports cannot show the state that they concern. The
  testbench's controller now follows section 8.8 in full, with the watch on
  block 0. Every new check was seen to fail on a broken copy.
- The own checks keep their work files under `build/checks`.
- The integration notes give the release layout's figures with their runs,
  the node's power by part and what each sign-off check left out, and the
  release 1.0 record gives the worst setup and hold path of each level.

Open items and weaknesses at that release:

- Design review row 32 (open at release 1.1, fixed in release 1.2): a node reset after it has accepted its
  CONFIG but before it has accepted the prior beats of block 0, while both
  of its neighbours are held in reset, comes up without a frame, so the
  controller's watch on block 0 never starts and the chain stalls. The
  cause is the controller's rule in section 8.8, which starts the watch
  only once every node has accepted block 0's data. A watch that starts at
  the resend and counts from the last accepted transfer is proposed. No run
  shows the case, because it stalls under the rule as written, and the
  models cannot reach it with three nodes.
- The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
- The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (`formal/`).
- Model mutants that survive: in the pipeline model a credit reload of
  eight without its free-entry terms, and a sender count without
  saturation, because every reload finds the FIFO empty and no neighbour
  that follows the rules sends a ninth credit. The message model needs five
  nodes or more to reach the cases of review rows 17 and 18, which rest on
  the testbench.
- The tiles' 205.6 mW of the node's 256.3 mW come from the tile
  testbench's first run, not from a workload, and the SRAMs' 43.3 mW are an
  estimate (integration notes, section 6.2).
- DRC runs on a sample of windows at both levels (see the note under the
  targets table).

## Release 1.0

Release 1.0 is the layout of commit `03b61f3`, judged by its own run (runs
r21s and n18s): the tile **SIGNOFF PASS** and the node **SIGNOFF PASS**, with every own check
passing. `signoff run --release` was then run on both levels in the same
tree at commit `632d4b3`, which adds the recorded figures to `03b61f3` and
changes no flow input, and gave **SIGNOFF PASS** on the tile (29 checks,
the record compared) and on the node (31 checks, the record compared).

`make handoff` builds, for both levels, GDS, LEF, Liberty at the slow,
typical and fast corners, the timing netlist and one with supply pins, SPEF
at the slow and fast corners (one set of RC rules serves both), the SDC of
each mode and the node's pin-order file, under `build/handoff`, and reads
them back with `scripts/check_views.py`. On the release layout, the
script of `03b61f3` reported ten SDC lines that name a bit of a tile's scan
bus. The script now matches such a bit by its bus (commit `7eafeef`), and
`make handoff` at `632d4b3` in the release tree built every view of both
levels and its read-back passed.

No item was open in `signoff/pending`. Weaknesses listed at that release:
the tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
project's check over every register) against the plan's 20 ps, which the
node's skew of 85.4 ps still covers; rows 18, 19, 21, 23, 24 and 25 of the
design review have no test; the three surviving mutants are proved
equivalent under the specification's input rules rather than killed
(`formal/`); the abort rule of section 8.8 has no model-checked protocol
model.

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), Verilator,
Yosys, OpenROAD, KLayout and ImageMagick, and the team's synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and steps. The ASAP7 platform is read from
`$FLOW_HOME`. `make model` also needs the Murphi model checker rumur
(Debian package `rumur`, version 2025.02.02) and gcc.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model self-check, bench, coverage and mutants at both levels, the node bench with the RTL-only abort assertions bound in (`make check-bind-node`), the tile flow with its floorplan check and equivalence proof, the node through placement with its floorplan check, and both levels' early sign-off |
| `make model` | the three Murphi models of the chain link and its controller (`model/protocol`, specification section 12), outside CI; each must pass within five minutes |
| `make tile` | the tile from RTL to GDS, with its LEF and its slow, typical and fast Liberty views |
| `make node` | the node from RTL to GDS, with the clock ECO and the tile merged |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the tile and then the node, and the project's own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make checks` | the project's own checks (scan shift, reset X, SLVT share, flat timing, skew); the timing checks read the sign-off runs' extraction and port reference, so they follow `signoff run` |
| `make handoff` | the hand-off views of both levels under `build/handoff`, read back by `scripts/check_views.py` |
| `make images` | the pictures in `doc/images`, from the final layouts |
| `make cases` | the test vectors, from the reference model |

The test command is `make ci`. `build/` is the build tree and is never
committed. The documents are in `doc/`: the specification, the interface,
the design review, the floorplan, the integration notes and the project's
own checks. `runs/` holds the run table and a record of every run that
decided something. The mutant proofs are in `formal/`.
