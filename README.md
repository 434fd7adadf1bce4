# Stilbite-DET node

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Each node owns eight antennas and, on every outer
iteration, adds its interference-cancelled matched filter and its
variance-weighted Gram rows to the 256-bit chain words that pass through it.
The node is an ASAP7 hard macro at 1.0 GHz: 16 hardened tiles, one for each
user, in a 4 x 4 serpentine, and a top strip with the load parser, the block
sequencer, the ring injector and ten SRAMs.

![Routed tile](doc/images/tile.png)

*The routed tile, 114.5 x 111.8 um, with its ring and chain pins on the west
and east edges and its clock at the centre of the south edge (run r10).*

## Status

The figures below come from commit `6664ab4` and the layouts that `make`
builds from it (tile run r10, node run n05), judged by the sign-off command
and the project's own checks on 2026-12-24.

The design is **not signed off**. The tile passes: its whole sign-off run
ends in `SIGNOFF PASS` (record in [runs/tile_r10_signoff.rst](runs/tile_r10_signoff.rst)).
The node is routed to GDS with its hand-off views, and its whole sign-off
run fails on four checks: crossings (the test-mode reset bypass is merged
into downstream logic), electrical (44 tile pins on the serpentine's turns
over the slew limit), and equiv and rtl (the tiles' scan inputs are rewired
through the top's scan flops). Its DRC, LVS, grid, IR, slack, clocks and
level checks pass. The structure failure of that run was mended in the
configuration afterwards and passes alone, and the run was made without
`--record`. Every open item stands with its
figure in [signoff/pending](signoff/pending), and the project's own checks
fail on the node's clock skew across the tiles (136 ps) and on flat hold
timing of its port paths.

The RTL is ready to freeze. It last changed at commit `6c729f9`. The tile's
outline is
114.48 x 111.78 um at 59.3% utilization, and the node's is 570.08 x
487.35 um with its strip at 53.3% after placement. A reset of one node
alone in mid-block leaves the chain position of its neighbours out of step;
that case is open in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The targets of the specification are listed against the measured results
below. Sign-off figures come from the whole runs, own figures from
`make checks`.

| Target | Limit | Tile | Node |
|---|---|---|---|
| Core clock, setup slack at SS, 5% OCV, 30 ps | >= 0 at 1.0 GHz | +2.0 ps | +8.8 ps (tiles by their views) |
| Hold slack at FF, 10 ps | >= 0 | +0.7 ps | +3.8 ps |
| Flat timing, register to register | >= 0 | | setup +3.1 ps, hold +6.7 ps |
| Flat timing, port paths | >= 0 | | hold -42.4 ps (open) |
| Block period | 16 + 336/M = 184 for M = 2 | | 184 cycles |
| Chain latency | <= 35 cycles | 2 cycles a tile | 35 cycles |
| MAC units | 2 to 4 | 2 | |
| Cells, synthesized | <= 52,000 / 30,000 | 30,772 | 14,208 |
| Clock skew | tile 20 ps, node 100 ps | 17.1 ps | 136.1 ps over all registers (open) |
| Clock-pin slew, typical | <= 60 ps | 28.8 ps | 26.6 ps |
| Utilization | tile 58%, strip 52% | 59.3% (open) | 53.3% placed (open) |
| Outline | about 1.2 : 1 (node) | 1.02 : 1 | 1.17 : 1 |
| Channels between tiles | <= 10 um | | 9.95 um |
| SLVT share | <= 25% | 9.9% | 2.3% (top cells) |
| Static IR drop | 0.5% tile, 1.5% node | 0.16% | 0.71% |
| Signal layers | tile M1-M6, node M1-M7 | M2-M6 | M1-M7 |
| Line and branch coverage | >= 90% | 99.6%, 99.1% | passes |
| Mutants caught | 85% / 70% control | 100% / 95% | passes, 2 survivors listed |
| DRC, LVS | clean | pass | pass |
| Scan shift, reset X check | pass | pass | pass |

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), Verilator,
Yosys, OpenROAD and KLayout, and the team's synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model self-check, bench, coverage and mutants at both levels, the tile flow with its floorplan check and equivalence proof, the node through placement with its floorplan check, and both levels' early sign-off |
| `make tile` | the tile from RTL to GDS, with its LEF and its slow, typical and fast Liberty views |
| `make node` | the node from RTL to GDS, with the tile merged |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the tile and then the node, and the project's own checks |
| `make checks` | the project's own checks (scan shift, reset X, SLVT share, flat timing, skew) |
| `make cases` | the test vectors, from the reference model |

The test command is `make ci`. `build/` is the build tree and is never
committed. The documents are in `doc/`: the specification, the interface,
the design review, the floorplan, the integration notes and the project's
own checks. `runs/` holds the run table and a record of every run that
decided something.
