# Stilbite-DET node

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Each node owns eight antennas and, on every outer
iteration, adds its interference-cancelled matched filter and its
variance-weighted Gram rows to the 256-bit chain words that pass through it.
The node is an ASAP7 hard macro at 1.0 GHz: 16 hardened tiles, one for each
user, in a 4 x 4 serpentine, and a top strip with the load parser, the block
sequencer, the ring injector and ten SRAMs.

The node comes in two configurations, built from the same RTL and scripts
and selected by the units package that a design names:

| Configuration | Levels | MAC units a tile | Block period | Node outline | Release |
|---|---|---|---|---|---|
| Two units | `tile`, `node` | 2 | 184 cycles | 573.6 x 476.6 um | 2.3 |
| Three units | `tile_m3`, `node_m3` | 3 | 128 cycles | 593.5 x 496.0 um | 2.3 |

Both have the same ports, pin order, clocks, port budgets, SRAMs and chain
latency of 35 cycles. The three-unit node has 1.44 times the block rate.

Release 2.3 mends the node's chain sender, which took a credit in the
first cycle in which its registered `chain_out_receiver_up` read low, so
that one more word left after every fall of that level. The tops of both
nodes were laid out again. The tiles and outlines are those of release
2.2, so the dies stay at 12,464, 273,369, 13,653 and 294,350 um2 against
the specification's goals of 12,700, 278,000, 13,700 and 297,000 um2.
Power at TT is 10.95, 224.7, 14.46 and 282.4 mW against 11.7, 240, 15.0
and 295 mW.

**Signed off in release 2.3:** all four levels, `tile`, `node`, `tile_m3`
and `node_m3`. One `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `743541a`, with an empty `build/` and the locked folder
beside it, gave `SIGNOFF PASS` at every level, and every own check of
both designs passed (section Status). [signoff/pending](signoff/pending)
is empty. The two-unit node, which release 2.2 did not sign off, now
meets hold at FF by 5.4 ps and its skew by 5.6 ps.

![Routed three-unit node](doc/images/node_m3.png)

*The routed three-unit node, 593.5 x 496.0 um, with the top strip and its
SRAM columns on the west edge and the 16 tiles in their serpentine
(release run n53s_m3, drawn as `make images` draws it).*

## Targets and results

The targets of the specification are listed below against the results of
the release 2.3 run (section Status). Sign-off figures come from the whole
`signoff run` of each level, and "own" figures from the project's checks
that follow it.

| Target | Limit | tile | node | tile_m3 | node_m3 |
|---|---|---|---|---|---|
| Die area goal | <= 12,700 / 278,000 / 13,700 / 297,000 um2 | 12,464 um2 | 273,369 um2 | 13,653 um2 | 294,350 um2 |
| Power at TT, stream workload (SRAMs estimated) | <= 11.7 / 240 / 15.0 / 295 mW | 10.95 mW | 224.7 mW | 14.46 mW | 282.4 mW |
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 at 1.0 GHz | +31.4 ps | +22.6 ps | +38.7 ps | +20.7 ps |
| Hold slack at SS and FF, 10 ps | >= 0 | +6.8 ps | +5.4 ps | +6.9 ps | +6.3 ps |
| Flat timing, both modes, SS and FF (own) | >= 0 | +3.7 / +6.8 ps | +22.4 / +5.3 ps | +15.8 / +6.6 ps | +20.6 / +6.3 ps |
| Block period | 16 + 336/M | | 184 cycles (M = 2) | | 128 cycles (M = 3) |
| Chain latency | <= 35 cycles | 2 a tile | 35 | 2 a tile | 35 |
| Cells, synthesized, buffers and ties aside | tile <= 52,000 (m3 70,000), top <= 30,000 | 30,364 | 14,364 top | 34,077 | 14,276 top |
| Hold buffers | | 1,551 | 1,728 top | 1,535 | 1,934 top |
| Clock skew across the node, tiles included (own) | <= 100 ps | | 89.6 / 94.4 ps | | 76.6 / 78.2 ps |
| Clock skew inside the tile, sign-off / own over every register | plan 20 ps | 43.4 / 55.2 ps (not met) | | 25.5 / 46.5 ps (not met) | |
| Clock-pin slew, typical | <= 60 ps | 28.1 ps | 32.9 ps | 28.8 ps | 36.5 ps |
| Utilization | tile 58%, strip 52% (3 points) | 58.1% | strip 51.8% | 57.9% | strip 51.8% |
| Outline | about 1.2 : 1 (node) | 1.05 : 1 | 1.20 : 1 | 1.05 : 1 | 1.20 : 1 |
| Channels between tiles | <= 10 um | | 9.96 um | | 9.97 to 10.00 um |
| SLVT share (own) | <= 25% | 7.1% | 1.5% top | 8.1% | 2.0% top |
| Static IR drop | tile 0.5%, node 1.5% | 0.14% | 0.64% | 0.12% | 0.75% |
| Signal layers | tile M1-M6, node M1-M7 | pass | pass | pass | pass |
| Line and branch coverage | >= 90% | 99.7%, 99.1% | 99.6%, 99.2% | 99.7%, 99.1% | 99.8%, 99.4% |
| Mutants caught, all / control | 85% / 70% | 100% / 95%, 1 survivor | 93.3% / 100%, 2 survivors | 96.7% / 90%, 3 survivors | 93.3% / 100%, 2 survivors |
| DRC, LVS | clean | pass | pass | pass | pass |
| Scan shift, reset X (own) | pass | pass | pass, 16 chains | pass | pass, 16 chains |

Setup and hold in the flat timing row are the worst of both modes at SS
and FF. The skew rows give SS / FF. Every surviving mutant is the one of
release 2.0 and is proved equivalent under the specification's input rules
(specification, section 11.3). Power is sign-off's figure at the typical
corner on the workloads of release 2.0, whose vector files are unchanged.
The node's figure holds its 16 tiles at their own run's power and the ten
SRAMs at their Liberty power plus the 1.5 mW each that the limits assume,
both estimates.

Several passes judge less than the whole design, as the notes of their
checks say (integration notes, section 8). DRC runs the deck on a sample
of 10 um windows. LVS traces the GDS's metal and vias to the cell pins,
because ASAP7 has no LVS deck, and takes the SRAMs and tiles by their pins
at the node. Equivalence and the RTL comparison hold `scan_en` at 0, so the
scan paths rest on the project's scan shift check. ASAP7 has no antenna
rules, so sign-off's antenna check has nothing to judge at any level.

## Status

The figures above come from the runs below, made on 2026-12-26 from one
clean checkout of commit `743541a` (run record
[runs/release_2_3_signoff.rst](runs/release_2_3_signoff.rst); every run is in
[runs/runs.csv](runs/runs.csv)). `make signoff SIGNOFF_ARGS=--record`
rebuilt both designs from RTL to GDS, ran the whole `signoff run` of each
level and then each design's own checks. Later commits hold documents,
records and pictures.

| Level | Run | Verdict | Checks |
|---|---|---|---|
| tile | r47s | SIGNOFF PASS | 28 passed |
| node | n53s | SIGNOFF PASS | 30 passed |
| tile_m3 | r47s_m3 | SIGNOFF PASS | 28 passed |
| node_m3 | n53s_m3 | SIGNOFF PASS | 30 passed |
| own checks, two units | | 23 of 23 CHECK PASS | scan shift, reset X, SLVT share, flat timing and skew in both modes at SS and FF, gating proof |
| own checks, three units | | 23 of 23 CHECK PASS | the same |
| `signoff run --release` | | SIGNOFF PASS on tile (29 checks), node (31), tile_m3 (29) and node_m3 (31) | in the same checkout, with the record compared |
| `make handoff`, `make handoff_m3` | | passed | every view read back by `scripts/check_views.py`, the three-unit views under the cell names `stilbite_tile_m3` and `stilbite_node_m3` |
| landing checks (`make ci`) | | 18 of 18 passed | at `743541a`, 17.9 minutes from a clean clone beside the sign-off run |

What release 2.3 changes (run record
[runs/node_b01_sender_credit.rst](runs/node_b01_sender_credit.rst)):

- The chain sender takes a credit only while its registered
  `chain_out_receiver_up` is high. The node testbench checks every
  `chain_out_valid` against that level two cycles earlier, and the message
  and pipeline models check the same rule. Three abort cycles are now the
  least that work, and the node keeps four.
- The interface and the specification give `load_tready` at a reset's
  assertion, the faulty beat of a load packet, the beats behind a held
  CONFIG, a bad CONFIG during a frame, the start of the eight cycles of
  `status_error`, the frame turnaround, the link levels in test mode, the
  start of a block in the downstream slack and a read during a rewrite.
- `make signoff` creates its build tree in a clean checkout.

The history of releases 1.0 to 2.2 is in [doc/releases.rst](doc/releases.rst).

## Open items

- The two-unit node's skew across the node is 94.4 ps at FF against
  100 ps, and its hold slack at FF 5.4 ps. In release 2.2 the same flow
  gave 119.9 ps and -4.8 ps, and why the changed top brought them under
  the limits was not analysed.
- The tile's own clock skew is 43.4 ps in `tile` and 25.5 ps in `tile_m3`
  (sign-off's figure; 27.3 and 20.9 ps in release 2.1) against the plan's
  20 ps.
- The node ECO delays early top registers with a delay cell at each clock
  pin (260 in the three-unit node, one in the two-unit node), not at their
  clock gates.
- Every surviving sign-off mutant (one in `tile`, two in each node, three in
  `tile_m3`) is proved equivalent under the specification's input rules,
  not killed.
- Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3).
- Design review row 53 has no run that tells the former text from the new
  one. The gated ring and chain stages are proved equal to release 2.0's
  with `scan_en` low (`make proof-gating`), but the MAC units have no proof
  beyond equivalence of netlist and RTL.
- The order of `load_tready` and the link levels after a core reset is not
  guaranteed (row 48).
- Power is at TT without glitches, and the SRAMs' figures are estimates.
- DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.
- The margin of the node's hold padding (12 ps) rests on the discrepancy
  that one run showed between the flow's extraction and sign-off's.

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), Verilator,
Yosys, OpenROAD, KLayout and ImageMagick, and the team's synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and steps. The ASAP7 platform is read from
`$FLOW_HOME`. `make model` also needs the Murphi model checker rumur
(Debian package `rumur`) and gcc.

Every target builds the two-unit design, and with `VARIANT=m3` the
three-unit one, in its own folders (`build/tile_m3`, `build/node_m3`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls (see below) |
| `make tile`, `make node` | the two-unit tile, then the node, from RTL to GDS with their views |
| `make tile_m3`, `make node_m3` | the same for the three-unit design (`make VARIANT=m3 tile`, `node`) |
| `make signoff` | both designs from RTL to GDS side by side, `signoff run` on `tile`, `node`, `tile_m3` and `node_m3`, then every own check of both designs; `SIGNOFF_ARGS=--record` records the figures |
| `make signoff SIGNOFF_LEVELS="tile_m3 node_m3"` | one design alone: its build, its two sign-off runs and its own checks |
| `make checks`, `make checks_m3` | the project's own checks of one design (scan shift, reset X, SLVT share, flat timing, skew, the routed tile's floorplan, the gating proof); the timing checks read the sign-off runs' extraction, so they follow `signoff run` |
| `make proof-gating` | the gated ring and chain stages against release 2.0's for one design's unit count, or for each count in `GATING_UNITS` (design review, row 66) |
| `make area-report`, `VARIANT=m3` | the routed area of the tile and node by part, and the top's hold buffers by path class at the fast corner (`scripts/area_breakdown.py`, `scripts/hold_classes.tcl`) |
| `make unit-bench` | the block start bench on the RTL of both designs (design review, rows 57 and 64) |
| `make handoff`, `make handoff_m3` | the hand-off views of one design under `build/handoff`, read back by `scripts/check_views.py` |
| `make model` | the three Murphi models of the chain link and its controller, outside CI |
| `make images` | the pictures in `doc/images`, from the final layouts |
| `make cases` | the test vectors of both designs, from the reference model |

The test command is `make ci`. It runs the model's self-check, the
bench, coverage and mutants of `tile` and `node`, the node bench with the
RTL-only abort assertions bound in, the two-unit tile flow with its
floorplan checks, equivalence and views, the two-unit node through
placement, the early sign-off of both levels, and for the three-unit
design lock, design and bench of `tile_m3` and `node_m3`, the tile's
placement with its equivalence and early sign-off, and the node's placement
and early sign-off. Coverage, mutants, gate-level runs and every layout
check of `tile_m3` and `node_m3` run only in `make signoff`.

`build/` is the build tree and is never committed. The documents are in
`doc/`: the specification, the interface, the design review, the
floorplan, the integration notes, the project's own checks and the release
history of releases 1.0 to 2.2 ([doc/releases.rst](doc/releases.rst)).
`runs/` holds the run table and a record of every run that decided
something. The mutant proofs are in `formal/`.
