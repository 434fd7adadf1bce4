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
| Two units | `tile`, `node` | 2 | 184 cycles | 583.7 x 487.4 um | 2.1 |
| Three units | `tile_m3`, `node_m3` | 3 | 128 cycles | 603.1 x 502.5 um | 2.1 |

Both have the same ports, pin order, clocks, port budgets, SRAMs and chain
latency of 35 cycles. The three-unit node has 1.44 times the block rate.

Release 2.1 recovers power in both configurations at 1.0 GHz: the ring and
chain data registers and the MAC accumulators are clock-gated by their load
conditions, hold padding is no longer added on global-route estimates or
where it already meets its margin, and the node's clock is balanced on
sign-off's own extraction.
Tile power at TT falls from 14.51 to 11.36 mW (two units) and from 17.27 to
14.64 mW (three units), and the nodes from 283.0 to 232.4 mW and from
328.3 to 286.6 mW, inside the specification's power goals of 13.0,
260, 15.5 and 300 mW.

Both configurations are **signed off** in release 2.1. `make signoff
SIGNOFF_ARGS=--record` from clean checkouts with an empty `build/` and the
locked folder beside them gave `SIGNOFF PASS` on `tile` and `node` (commit
`1bab2c3`) and on `tile_m3` and `node_m3` (commit `c1748e1`, whose only
change does not alter the two-unit layouts), with the lock check passing at
all four levels and all 44 of the project's own checks of both designs
passing. `make handoff` and `make handoff_m3` built and read back the views.
`signoff run --release` then passed on all four levels in the same
checkouts, with the record compared.
[signoff/pending](signoff/pending) is empty.

![Routed three-unit node](doc/images/node_m3.png)

*The routed three-unit node, 603.1 x 502.5 um, with the top strip and its
SRAM columns on the west edge and the 16 tiles in their serpentine
(release run n35s_m3, drawn as `make images` draws it).*

## Targets and results

The targets of the specification are listed below against the results of
the release 2.1 runs (section Status). Sign-off figures come from the whole
`signoff run` of each level, and "own" figures from the project's checks
that follow it.

| Target | Limit | tile | node | tile_m3 | node_m3 |
|---|---|---|---|---|---|
| Power at TT, stream workload (SRAMs estimated) | <= 13.0 / 260 / 15.5 / 300 mW | 11.36 mW | 232.4 mW | 14.64 mW | 286.6 mW |
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 at 1.0 GHz | +31.8 ps | +18.8 ps | +9.9 ps | +5.7 ps |
| Hold slack at SS and FF, 10 ps | >= 0 | +1.6 ps | +12.6 ps | +5.2 ps | +10.9 ps |
| Flat timing, both modes, SS and FF (own) | >= 0 | +9.5 / +1.3 ps | +18.8 / +7.6 ps | +8.0 / +5.9 ps | +0.7 / +7.2 ps |
| Block period | 16 + 336/M | | 184 cycles (M = 2) | | 128 cycles (M = 3) |
| Chain latency | <= 35 cycles | 2 a tile | 35 | 2 a tile | 35 |
| Cells, synthesized, buffers and ties aside | tile <= 52,000 (m3 70,000), top <= 30,000 | 30,474 | 14,235 top, 501,819 all | 33,927 | 14,434 top, 557,266 all |
| Hold buffers | | 2,211 (3,581 in 2.0) | 6,205 top | 2,269 (3,104 in 2.0) | 8,999 top |
| Clock skew across the node, tiles included (own) | <= 100 ps | | 93.7 / 81.8 ps | | 96.2 / 87.6 ps |
| Clock skew inside the tile, sign-off / own over every register | plan 20 ps | 27.3 / 49.1 ps (not met) | | 20.9 / 54.3 ps (not met) | |
| Clock-pin slew, typical | <= 60 ps | 27.2 ps | 38.2 ps | 29.8 ps | 34.6 ps |
| Utilization | tile 58%, strip 52% | 56.1% | strip 52.0% | 56.1% | strip 52.5% |
| Die area goal | tile <= 13,300 / 14,500, node <= 285,000 / 309,000 um2 | 13,056 um2 | 284,459 um2 | 14,115 um2 | 303,053 um2 |
| Outline | about 1.2 : 1 (node) | 1.05 : 1 | 1.20 : 1 | 1.06 : 1 | 1.20 : 1 |
| Channels between tiles | <= 10 um | | 9.97 to 10.00 um | | 9.96 to 10.00 um |
| SLVT share (own) | <= 25% | 7.9% | 2.8% top | 8.3% | 4.7% top |
| Static IR drop | tile 0.5%, node 1.5% | 0.10% | 0.64% | 0.13% | 0.82% |
| Signal layers | tile M1-M6, node M1-M7 | pass | pass | pass | pass |
| Line and branch coverage | >= 90% | 99.7%, 99.1% | 99.6%, 99.2% | 99.7%, 99.1% | 99.8%, 99.4% |
| Mutants caught, all / control | 85% / 70% | 100% / 95%, 1 survivor | 93.3% / 100%, 2 survivors | 96.7% / 90%, 3 survivors | 93.3% / 100%, 2 survivors |
| DRC, LVS | clean | pass | pass | pass | pass |
| Scan shift, reset X (own) | pass | pass | pass, 16 chains | pass | pass, 16 chains |

Setup and hold in the flat timing row are the worst of both modes at SS
and FF. The skew rows give SS / FF. Every surviving mutant is the one of
release 2.0 and is proved equivalent under the specification's input rules
(specification, section 11.3). Power is sign-off's figure at the typical
corner on the workloads of release 2.0, whose vector files are unchanged
(release record, section 5); the node's figure holds its 16 tiles at their
own run's power and the ten SRAMs at their Liberty power plus the 1.5 mW
each that the limits assume, both estimates.

Several passes judge less than the whole design, as the notes of their
checks say (integration notes, section 8). DRC runs the deck on a sample
of 10 um windows. LVS traces the GDS's metal and vias to the cell pins,
because ASAP7 has no LVS deck, and takes the SRAMs and tiles by their pins
at the node. Equivalence and the RTL comparison hold `scan_en` at 0, so the
scan paths rest on the project's scan shift check.

## Status

The figures above come from the runs below, made on 2026-12-25 (run record
[runs/release_2_1_signoff.rst](runs/release_2_1_signoff.rst); every run is in
[runs/runs.csv](runs/runs.csv)). Each `make signoff` rebuilt its levels from
RTL to GDS, ran the whole `signoff run` of each level and then the design's
own checks.

| Level | Commit | Run | Verdict | Checks |
|---|---|---|---|---|
| tile | `1bab2c3` | r35s | SIGNOFF PASS | 28 passed |
| node | `1bab2c3` | n34s | SIGNOFF PASS | 30 passed |
| tile_m3 | `c1748e1` | r35s_m3 | SIGNOFF PASS | 28 passed |
| node_m3 | `c1748e1` | n35s_m3 | SIGNOFF PASS | 30 passed |
| own checks, two units | `1bab2c3` | | 22 of 22 CHECK PASS | scan shift, reset X, SLVT share, flat timing and skew in both modes at SS and FF |
| own checks, three units | `c1748e1` | | 22 of 22 CHECK PASS | the same |
| `make handoff`, `make handoff_m3` | | | passed | every view read back by `scripts/check_views.py`, the three-unit views under the cell names `stilbite_tile_m3` and `stilbite_node_m3` |
| `signoff run --release` | `1bab2c3`, `c1748e1` | | SIGNOFF PASS | tile (29 checks), node (31), tile_m3 (29) and node_m3 (31), with the record compared |
| landing checks (`make ci`) | `e1a461b` | | 18 of 18 passed | 14.8 minutes from a clean clone |

The run of `1bab2c3` was stopped after its node's run, because run n34 had
found the three-unit node's skew at 134 ps, and the design's own checks then
ran in the same tree. The later commits change only the node ECO's
placement of one fine cell, which the two-unit node does not use (its final
DEF is unchanged), documents, run records and images.

What release 2.1 changes:

- Clock gating at its cause: the ring and chain data registers load only
  with a word, the skid register only on a stop, and each MAC unit clocks
  one accumulator an operation (specification, section 6.7; design review,
  row 66).
- Hold padding is repaired after the tree and on extracted wires, and only
  where it misses, in both designs: 2,211 and 2,269 hold buffers
  against 3,581 and 3,104.
- One flow for both designs: the tile's aspect is derived from the node's
  1.2 : 1, and the ECO settings of release 2.0's three-unit levels are gone.
  The node's skew rounds read sign-off's extraction, made by the open tool.
- The link budgets were derived again on the gated tree and stay at 20 and
  50 ps.
- The three-unit hand-off views carry their own cell names, and a committed
  bench (`make unit-bench`) runs design review rows 57 and 64.
- Scan segments are kept off synchronizers' first stages, as intended.

## Open items

- The tile's own clock skew is 27.3 ps in `tile` and 20.9 ps in `tile_m3`
  (sign-off's figure), 49.1 and 54.3 ps over every register,
  against the plan's 20 ps. The tree builder leaves 12 to 15 ps and routing
  adds about 30 ps at SS; the routed tree's own repair found no better one
  (run r30).
- The skew across each node stays within 100 ps with 6.3 and
  3.8 ps to spare. The node's ECO balances mid-points of the
  rising edge, while the check counts early and late arrivals of both edges;
  balancing on the check's measure made the three-unit node worse (run n31).
- The tops' hold buffers were not worked on in this release. The two-unit
  top keeps 6,205 (1.34 mW, 6,292 in release 2.0), and the three-unit top
  has 8,999 (1.81 mW) against 5,079, a rise whose cause was not analysed;
  it stays inside the node's power goal.
- Every surviving sign-off mutant (one in `tile`, two in each node, three in
  `tile_m3`) is proved equivalent under the specification's input rules,
  not killed.
- Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3).
- Design review row 53 has no run that tells the former text from the new
  one. The gated ring and chain stages are proved equal to release 2.0's
  with `scan_en` low (`make proof-gating`), but the MAC units had no proof
  beyond equivalence of netlist and RTL.
- The order of `load_tready` and the link levels after a core reset is not
  guaranteed (row 48).
- Power is at TT without glitches, and the SRAMs' figures (43.3 mW in each
  node) are estimates.
- DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.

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
history of releases 1.0 to 2.0 ([doc/releases.rst](doc/releases.rst)).
`runs/` holds the run table and a record of every run that decided
something. The mutant proofs are in `formal/`.
