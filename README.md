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
| Two units | `tile`, `node` | 2 | 184 cycles | 578.4 x 489.5 um | 1.3 |
| Three units | `tile_m3`, `node_m3` | 3 | 128 cycles | 603.3 x 502.5 um | 2.0 |

Both have the same ports, pin order, clocks, port budgets, SRAMs and chain
latency of 35 cycles. The three-unit node has 1.44 times the block rate.

Both configurations are **signed off**. One `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit `882ad7e` gave
`SIGNOFF PASS` on `tile`, `node`, `tile_m3` and `node_m3`, and all 44 of
the project's own checks of both designs passed. `signoff run --release`
then passed on `tile_m3` and `node_m3`, and `make handoff_m3` built and
read back the three-unit views. The two-unit levels kept every figure of
release 1.3, and their final DEF, GDS and netlists equal those of release
1.3 byte for byte. [signoff/pending](signoff/pending) is empty. The open
items are listed below.

![Routed three-unit node](doc/images/node_m3.png)

*The routed three-unit node, 603.3 x 502.5 um, with the top strip and its
SRAM columns on the west edge and the 16 tiles in their serpentine
(release run n23s, drawn by `make images`).*

## Targets and results

The targets of the specification are listed below against the results of
the release 2.0 run (section Status). Sign-off figures come from the whole
`signoff run` of each level, and "own" figures from the project's checks
that follow it.

| Target | Limit | tile | node | tile_m3 | node_m3 |
|---|---|---|---|---|---|
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 at 1.0 GHz | +24.0 ps | +9.4 ps | +34.6 ps | +16.6 ps |
| Hold slack at SS and FF, 10 ps | >= 0 | +7.5 ps | +11.7 ps | +7.1 ps | +4.9 ps |
| Flat timing, both modes, SS and FF (own) | >= 0 | +5.9 / +7.5 ps | +8.8 / +7.5 ps | +15.8 / +7.1 ps | +16.4 / +4.9 ps |
| Block period | 16 + 336/M | | 184 cycles (M = 2) | | 128 cycles (M = 3) |
| Chain latency | <= 35 cycles | 2 a tile | 35 | 2 a tile | 35 |
| Cells, synthesized, buffers and ties aside | tile <= 52,000 (m3 70,000), top <= 30,000 | 30,927 | 14,218 top, 509,050 all | 34,641 | 14,284 top, 568,540 all |
| Clock skew across the node, tiles included (own) | <= 100 ps | | 85.4 / 90.8 ps | | 93.4 / 93.8 ps |
| Clock skew inside the tile (plan) | 20 ps | 30.0 ps (not met) | | 28.5 ps (not met) | |
| Clock-pin slew, typical | <= 60 ps | 28.2 ps | 30.3 ps | 27.5 ps | 32.4 ps |
| Utilization | tile 58%, strip 52% | 57.3% | strip 52.0% | 56.6% | strip 51.9% |
| Die area goal | tile <= 13,300 / 14,500, node <= 285,000 / 309,000 um2 | 12,980 um2 | 283,156 um2 | 14,122 um2 | 303,161 um2 |
| Outline | about 1.2 : 1 (node) | 1.03 : 1 | 1.18 : 1 | 1.06 : 1 | 1.20 : 1 |
| Channels between tiles | <= 10 um | | 9.96 to 9.98 um | | 9.96 to 9.99 um |
| SLVT share (own) | <= 25% | 7.1% | passes | 6.6% | passes |
| Static IR drop | tile 0.5%, node 1.5% | 0.14% | 0.82% | 0.12% | 0.95% |
| Power at TT (SRAMs estimated) | | 14.51 mW | 283.0 mW | 17.27 mW | 328.3 mW |
| Signal layers | tile M1-M6, node M1-M7 | pass | pass | pass | pass |
| Line and branch coverage | >= 90% | 99.6%, 99.1% | 99.6%, 99.2% | 99.6%, 99.1% | 99.8%, 99.4% |
| Mutants caught, all / control | 85% / 70% | 100% / 95%, 1 survivor | 93.3% / 100%, 2 survivors | 96.7% / 90%, 3 survivors | 93.3% / 100%, 2 survivors |
| DRC, LVS | clean | pass | pass | pass | pass |
| Scan shift, reset X (own) | pass | pass | pass, 16 chains | pass | pass, 16 chains |

Setup and hold in the flat timing row are the worst of both modes at SS
and FF. The skew rows give SS / FF. Every surviving mutant is proved
equivalent under the specification's input rules (specification, section
11.3). The tile's own skew is sign-off's figure; the project's check over
every register reads 47.7 ps (tile) and 50.1 ps (tile_m3) at SS.

Several passes judge less than the whole design, as the notes of their
checks say (integration notes, section 8). DRC runs the deck on a sample
of 10 um windows. LVS traces the GDS's metal and vias to the cell pins,
because ASAP7 has no LVS deck, and takes the SRAMs and tiles by their pins
at the node. Equivalence and the RTL comparison hold `scan_en` at 0, so the
scan paths rest on the project's scan shift check. The SRAM figures rest
on a typical-only model and are estimates.

## Status

The figures above come from one `make signoff SIGNOFF_ARGS=--record` in a
clean checkout of commit `882ad7e` with an empty `build/`, made on
2026-12-25 in 114 minutes: both designs rebuilt from RTL to GDS side by
side, the whole `signoff run` of each of the four levels, and the
project's own checks of both designs (`make checks`, `make checks_m3`).
The runs are named r21s5 (tile), n18s5 (node), r25s (tile_m3) and n23s
(node_m3).

| Level | Verdict | Checks |
|---|---|---|
| tile | SIGNOFF PASS | 27 passed, lock not applicable (see below) |
| node | SIGNOFF PASS | 29 passed, lock not applicable (see below) |
| tile_m3 | SIGNOFF PASS | 28 passed |
| node_m3 | SIGNOFF PASS | 30 passed |
| own checks | 44 of 44 CHECK PASS | scan shift, reset X, SLVT share, flat timing and skew in both modes at SS and FF, for each design |
| `signoff run --release` | SIGNOFF PASS | tile_m3 (29 checks) and node_m3 (31 checks), at commit `3627963`, which adds the record of the run, with the record compared |
| `make handoff_m3` | passed | every three-unit view, read back by `scripts/check_views.py` |

The checkout had no folder of locked files beside it when the runs of
`tile` and `node` started, so their lock check stood as not applicable.
`signoff lock` passed in the same tree, and the lock check passed in the
runs of `tile_m3` and `node_m3`. The run record is
[runs/release_2_0_signoff.rst](runs/release_2_0_signoff.rst), and every run
is in [runs/runs.csv](runs/runs.csv). Later commits change only documents,
run records, images, the mutant proofs in `formal/`, the landing checks'
reporting, the tile floorplan check's reading of its report and the block
start bench of `make unit-bench`, none of which changes a layout or a
sign-off figure. The landing checks passed at `1f62841` in a clean checkout
(17 of 17 steps, 13.1 minutes).

What release 2.0 adds:

- The three-unit design (levels `tile_m3` and `node_m3`), from the same RTL
  with the units package of `rtl/units/mac3`, its vectors for every tile and
  node case, and its own sign-off configurations (specification, section
  13, and floorplan, section 11).
- For `tile_m3` only: a tile aspect of 1.06, so that the node comes to 1.20
  : 1, and an ECO hold repair that pads only what misses the margin. For
  `node_m3` only: one more fine cell on the top's clock branch, for
  sign-off's extraction of the H-tree (runs r22 to r25, n19 to n22).
- For both designs: a lockup latch far from its leaf takes the nearest
  leaf (it applies only in `tile_m3`), and the tile's floorplan check
  holds utilization to 58% within 3 points, also on the routed tile.
- Design review rows 57 to 65 (the three-unit sections), and mutant proofs
  for both unit counts.

## Open items

- The tile's own clock skew (sign-off's figure) is 30.0 ps in `tile` and
  28.5 ps in `tile_m3`, against the plan's 20 ps. The skew across each node
  stays within 100 ps, with 6.2 ps to spare in `node_m3`.
- Every surviving sign-off mutant (one in `tile`, two in each node, three
  in `tile_m3`) is proved equivalent under the specification's input
  rules, not killed. The share proofs of `tile_m3` have no cover task.
- Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3): they leave out fabric resets, a
  controller's receiver that holds words, and a second frame in flight.
- Design review row 53 has no run that tells the former text from the new
  one.
- The order of `load_tready` and the link levels after a core reset is not
  guaranteed (row 48).
- Power is at TT without glitches, and the SRAMs' figures (43.3 mW in each
  node) are estimates.
- DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.
- The ECO settings of the three-unit levels (`TILE_HOLD_PADDING`,
  `NODE_ECO_TOP_CELLS`) are not applied to the two-unit levels, whose
  layout stays that of release 1.3.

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
| `make checks`, `make checks_m3` | the project's own checks of one design (scan shift, reset X, SLVT share, flat timing, skew, the routed tile's floorplan); the timing checks read the sign-off runs' extraction, so they follow `signoff run` |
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
history of releases 1.0 to 1.3 ([doc/releases.rst](doc/releases.rst)).
`runs/` holds the run table and a record of every run that decided
something. The mutant proofs are in `formal/`.
