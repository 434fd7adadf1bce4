# Stilbite-DET node

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Each node owns eight antennas and, on every outer
iteration, adds its interference-cancelled matched filter and its
variance-weighted Gram rows to the 256-bit chain words that pass through it.
The node is an ASAP7 hard macro at 1.0 GHz: 16 hardened tiles, one for each
user, in a 4 x 4 serpentine, and a top strip with the load parser, the block
sequencer, the ring injector and ten SRAMs.

The design is **not signed off**. The tile signs off (`SIGNOFF PASS`). The
node's whole sign-off run fails one check, electrical, on six tile input
pins of the serpentine's turns that are up to 13 ps over their slew limit,
and the project's flat timing check misses setup by 3.4 ps on one port path
at SS. Both items stand in [signoff/pending](signoff/pending).

![Routed node](doc/images/node.png)

*The routed node, 578.4 x 489.5 um, with the top strip and its SRAM columns
on the west edge and the 16 tiles in their serpentine (release run n17, drawn by
`make images`).*

## Status

The figures below come from one `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit `b9801d3` (an empty `build/`), made on
2026-12-24: the tile and the node rebuilt from RTL to GDS, the whole
`signoff run` of each level, and the project's own checks
(`make checks`). Later commits change documents and records only.

The tile passed every check of its whole run, with setup +27.9 ps at SS and
hold +8.7 ps at FF (record in [runs/tile_r20_signoff.rst](runs/tile_r20_signoff.rst)).
The node passed 29 checks, DRC, LVS, equivalence, crossings, slack, clocks
and levels among them, and failed electrical only
([runs/node_n17_signoff.rst](runs/node_n17_signoff.rst)). Of the project's
own checks, scan shift, reset X check, SLVT share and clock skew pass at
both levels, and flat timing passes everywhere but the node's functional
mode at SS (-3.4 ps on `prior_tvalid` to `u_store.u_prior.accept_block[4]`).

Since the node's first whole run (n06), the test-mode reset bypass was
kept a gate of its own, the tiles drive their links with `BUFx6f`, the
scan chains enter the tiles as the RTL wires them and follow the clock
leaves, the clock is balanced on extracted wires by an ECO stage, and a
reset of one node in mid-block now aborts the frame along the whole chain
(specification, section 8.8). The runs are in [runs/runs.csv](runs/runs.csv),
with a record of each that decided something.

## Targets and results

The targets of the specification are listed against the measured results
of that run below. Sign-off figures come from the whole runs, own figures
from `make checks`, and flow figures from the run table.

| Target | Limit | Tile | Node |
|---|---|---|---|
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 at 1.0 GHz | +27.9 ps | +6.1 ps (tiles by their views) |
| Hold slack at SS and FF, 10 ps | >= 0 | +8.7 ps (FF) | +7.1 ps (FF) |
| Flat timing, both modes, SS and FF | >= 0 | passes | -3.4 ps setup at SS, functional (open); passes elsewhere |
| Block period | 16 + 336/M = 184 for M = 2 | | 184 cycles |
| Chain latency | <= 35 cycles | 2 cycles a tile | 35 cycles |
| MAC units | 2 to 4 | 2 | 2 |
| Cells, synthesized | <= 52,000 tile | 30,932 | 14,218 top |
| Clock skew across the node, tiles included | <= 100 ps | | 81.2 ps SS, 95.0 ps FF (own check) |
| Clock skew inside the tile (plan) | 20 ps | 38.6 ps (not met) | |
| Clock-pin slew, typical | <= 60 ps | 30.0 ps | 26.3 ps |
| Slew and capacitance | within limits | pass | 6 turn-link pins over, worst 283.4 / 270.6 ps (open) |
| Utilization | tile 58%, strip 52% | 57.4% | strip 51.7% routed (own floorplan check) |
| Die area goal | tile <= 13,300, node <= 285,000 um2 | 12,980 um2 | 283,156 um2 |
| Outline | about 1.2 : 1 | 1.03 : 1 | 1.18 : 1 |
| Channels between tiles | <= 10 um | | 9.96 to 9.98 um |
| SLVT share | <= 25% | passes | passes |
| Static IR drop | 0.5% tile, 1.5% node | 0.14% | 0.71% |
| Signal layers | tile M1-M6, node M1-M7 | pass | pass |
| Line and branch coverage | >= 90% | 99.6%, 99.1% | 99.6%, 99.2% |
| Mutants caught | 85% / 70% control | 100% / 95%, survivor proved | 93.3% / 100%, 2 survivors proved |
| DRC, LVS | clean | pass | pass |
| Scan shift, reset X check | pass | pass | pass, 16 chains |

All figures are from the release run at `b9801d3` (tile run r20, node run
n17); the strip utilization and the channels were read from that run's
final DEF by `scripts/check_floorplan_node.py`. The SRAM figures rest on a
typical-only model and are estimates (integration notes, section 7.3).
Later commits change documents, records and the structure of three layout
scripts only; a rebuild with them gives byte-identical final DEFs and
netlists.

## Release 1.0

Release 1.0 is commit `b9801d3`, judged by the run above: the tile
**SIGNOFF PASS**, the node **SIGNOFF FAIL** (electrical, six turn-link pin
slews). The node is therefore released as not signed off. `signoff run
--release` was not run, because the node has open items and the whole run
of the node takes about 50 minutes.

`make handoff` builds, for both levels, GDS, LEF, Liberty at the slow,
typical and fast corners, the timing netlist and one with supply pins, SPEF
at the slow and fast corners (one set of RC rules serves both), the SDC of
each mode and the node's pin-order file, under `build/handoff`, and reads
them back with `scripts/check_views.py`. It was run on the layouts of
the previous outline, not on this release.

The open items, each in [signoff/pending](signoff/pending):

- `node:electrical:slew/func/SS` and `slew/shift/SS`: six tile input pins on
  the longest turns, worst 283.4 ps against 270.6 ps, because the tile
  views of run r20 give the pins lower limits than before; next, a stronger
  link driver or a repeater on the turns.
- `node_flat_timing`: -3.4 ps at SS on one port path, which sign-off times
  positive; the flat run's port reference register differs from
  sign-off's.

Weaknesses found and listed: the tile's own skew is 38.6 ps against the
plan's 20 ps; rows 18, 19, 21, 23, 24 and 25 of the design review have no
test; the three surviving mutants are proved equivalent under the
specification's input rules rather than killed (`formal/`); the abort
rule of section 8.8 has no model-checked protocol model.

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), Verilator,
Yosys, OpenROAD, KLayout and ImageMagick, and the team's synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and steps. The ASAP7 platform is read from
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model self-check, bench, coverage and mutants at both levels, the tile flow with its floorplan check and equivalence proof, the node through placement with its floorplan check, and both levels' early sign-off |
| `make tile` | the tile from RTL to GDS, with its LEF and its slow, typical and fast Liberty views |
| `make node` | the node from RTL to GDS, with the clock ECO and the tile merged |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the tile and then the node, and the project's own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make checks` | the project's own checks (scan shift, reset X, SLVT share, flat timing, skew) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, read back by `scripts/check_views.py` |
| `make images` | the pictures in `doc/images`, from the final layouts |
| `make cases` | the test vectors, from the reference model |

The test command is `make ci`. `build/` is the build tree and is never
committed. The documents are in `doc/`: the specification, the interface,
the design review, the floorplan, the integration notes and the project's
own checks. `runs/` holds the run table and a record of every run that
decided something. The mutant proofs are in `formal/`.
