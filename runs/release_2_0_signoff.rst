..  ==========================================================================
..  release_2_0_signoff.rst  Whole sign-off runs of release 2.0
..  ==========================================================================

================================================================
Runs r21s5, n18s5, r25s and n23s: whole sign-off of release 2.0
================================================================

Release 2.0 adds the node with three MAC units in each tile (levels
``tile_m3`` and ``node_m3``) beside the node of release 1.3. All four
levels were rebuilt from RTL to GDS in a clean checkout of commit
``882ad7e`` with an empty build tree, by ``make signoff
SIGNOFF_ARGS=--record``, which built both designs side by side with the
flow's own core lists and thread counts, ran ``signoff run`` on the four
levels one after the other and then every own check of both designs. It
took 114.2 minutes on a machine of 15 cores. The verdict lines
follow.

::

  SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
  SIGNOFF PASS tile_m3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node_m3: 30 passed; not applicable: frozen, antenna, rebuilt, record

The checkout had no folder of locked files beside it when the runs of
``tile`` and ``node`` started, so their lock check had nothing to compare
and stood as not applicable. The folder was put beside it before the run of
``tile_m3``, whose lock check passed, as did ``node_m3``'s, and ``signoff
lock`` passed in the same tree.

The 44 project checks that followed, 22 for each design, all printed
``CHECK PASS``: scan shift, reset X check and SLVT share at both levels,
and flat timing and clock skew in both modes at SS and FF. The routed
tiles passed the floorplan check (57.3 % and 56.6 %). The node's bench
passed 16 of 16 items on both designs, and ``node_m3`` printed
``FIGURE block_cycles 128``, ``FIGURE mac_units 3`` and ``FIGURE
chain_latency_cycles 35``.

1 The two-unit levels
=====================

The tile and the node of release 1.3 were built by the same stages, with
the units package of two units. Their final files equal those of release
1.3, whose record lists the first 16 hex digits of each SHA-256.

======================  =================  ===========
File                    SHA-256, first 16  Release 1.3
======================  =================  ===========
build/tile/final.def    535823c84add5df3   equal
build/tile/final.gds    e55ec3683c8d109c   equal
build/tile/final.v      74aa88508fa0b62f   equal
build/node/final.def    12a6fc664791fb2f   equal
build/node/final.gds    3e8850e3354b2e6d   equal
build/node/final.v      c1658ae1368d2be4   equal
======================  =================  ===========

The record that the runs wrote keeps the rows of ``tile`` and ``node``
unchanged, and every figure of both levels equals that of release 1.3:
setup +24.0 and +9.4 ps, hold +7.5 and +11.7 ps, 14.51 mW a tile and
283.0 mW for the node at TT.

2 The three-unit levels
=======================

The worst paths of the three-unit levels at their binding corner and mode
are listed below, from the slack check of each run.

=========  =============  ==========  =========================================================
Level      Check          Slack       Path
=========  =============  ==========  =========================================================
tile_m3    setup func SS  +34.6 ps    ``chain_in_data[212]`` to ``u_chain_stage.entry_data[212]``
tile_m3    hold func FF   +7.1 ps     ``g_mac[0].u_mac.op_b[26]`` to the scan input of
                                      ``g_mac[0].u_mac.op_b[24]``
node_m3    setup func SS  +16.6 ps    ``prior_tdata[53]`` to ``u_store.u_prior.slot[1].data[51]``
node_m3    hold func FF   +4.9 ps     ``prior_tdata[108]`` to ``u_store.u_prior.slot[1].data[102]``
=========  =============  ==========  =========================================================

The derivative against the node of release 1.3 is compared below. Power is
at the typical corner (TT, 0.70 V, 25 C) in the functional mode, each tile
on the tile testbench's stream run (``case=stream`` and ``case=stream_m3``,
six blocks over two iterations) and the top on the node testbench's
workload run. The SRAM figures rest on a typical-only model and are
estimates.

=====================================  ========================  ========================
Figure                                 Release 1.3 (n18s5)       Release 2.0 (n23s)
=====================================  ========================  ========================
MAC units, block period                2, 184 cycles             3, 128 cycles
Chain latency                          35 cycles                 35 cycles
Tile die                               115.560 x 112.320 um      122.202 x 115.560 um
Tile die area                          12,980 um2                14,122 um2
Node die                               578.448 x 489.510 um      603.342 x 502.470 um
Node die area                          283,156 um2               303,161 um2
Cells, tile (synthesized)              30,927                    34,641
Cells, top (synthesized)               14,218                    14,284
Cells, all levels                      509,050                   568,540
Tile utilization, routed               57.3 %                    56.6 %
Strip utilization, routed              52.0 %                    51.9 %
Tile setup, SS                         +24.0 ps                  +34.6 ps
Tile hold, FF                          +7.5 ps                   +7.1 ps
Node setup, SS                         +9.4 ps                   +16.6 ps
Node hold, FF                          +11.7 ps                  +4.9 ps
Node flat setup, SS (own)              +8.8 ps                   +16.4 ps
Node flat hold, FF (own)               +7.5 ps                   +4.9 ps
Node skew, SS / FF (own)               85.4 / 90.8 ps            93.4 / 93.8 ps
Tile skew (sign-off)                   30.0 ps                   28.5 ps
Static drop, tile                      0.14 %                    0.12 %
Static drop, node                      0.82 %                    0.95 %
Power, top-level cells                 7.50 mW                   8.63 mW
Power, 16 tiles                        232.24 mW (14.51 each)    276.37 mW (17.27 each)
Power, 10 SRAMs, Liberty (estimate)    28.29 mW                  28.31 mW
Power, 10 SRAMs, added (estimate)      15.00 mW                  15.00 mW
Power, node                            283.0 mW                  328.3 mW
=====================================  ========================  ========================

The three-unit tile costs 12 % more cells and 9 % more die area than the
two-unit one, and the node 7 % more area and 16 % more power for 1.44
times the block rate. Its node hold slack of +4.9 ps at FF lies on a prior
input port, whose minimum delay is the specification's 0 ps.

3 Release runs and hand-off
===========================

The record that the run wrote was committed as ``3627963``, which changes
nothing else that the runs read, and the checkout was brought to that
commit with its build tree kept. ``signoff run --release`` then ran on the
three-unit levels one after the other, with the record compared.

::

  SIGNOFF PASS tile_m3: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node_m3: 31 passed; not applicable: frozen, antenna, rebuilt

They took 12.6 and 34.9 minutes. ``make handoff_m3`` in the same tree took
every view of both three-unit levels from the flow's outputs, and its
read-back printed ``check_views: tile_m3, node_m3 views agree``. The views
keep the cell names ``stilbite_tile`` and ``stilbite_node`` of the two-unit
design. The landing checks passed at ``763a3d8`` in a clean checkout, 16 of
16 steps in 16.4 minutes, while the release run of ``node_m3`` shared the
machine.

4 Not checked
=============

DRC runs the deck on a sample of windows at every level, and LVS traces
metal and vias to the cell pins, because ASAP7 has no LVS deck. The power
figures come from simulations without cell delays, so glitch power is left
out. The node's static drop takes each SRAM at 1.5 mW beside its
typical-only Liberty figure.
