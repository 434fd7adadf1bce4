..  ==========================================================================
..  release_2_2_signoff.rst  Whole sign-off runs of release 2.2
..  ==========================================================================

======================================================================
Runs r46s, n52s, r46s_m3 and n52s_m3: whole sign-off of release 2.2
======================================================================

Release 2.2 recovers area in both configurations. All four levels were
rebuilt from RTL to GDS by one ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit ``53e7be1``, with an empty build tree and the
locked folder beside it, on a machine of 15 cores (94
minutes). The verdict lines follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF FAIL node (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS tile_m3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node_m3: 30 passed; not applicable: frozen, antenna, rebuilt, record

The lock check passed at all four levels. The two-unit node fails one
check, slack, on one path at FF (section 5). ``signoff run --release``
then ran on every level in the same checkout, with the record compared.

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS tile_m3: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node_m3: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF FAIL node (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, rebuilt

The tiles' final DEFs equal those of runs r45 and r45_m3 and the
three-unit node's that of run n49, byte for byte. The figures below come
from each run's ``build/signoff/LEVEL/report.json`` and the project's
checks after it, against the release 2.1 runs r35s, n34s, r35s_m3 and
n35s_m3.

1 Die, utilization and cells
============================

The outlines and cells of both releases are compared in the next table.
Utilization is the project's own (routed cells and taps over the tile's
core, and the strip's SRAMs, cells and taps over the strip).

=============================  ===============  ===============  ===============  ===============
Figure                         tile             node             tile_m3          node_m3
=============================  ===============  ===============  ===============  ===============
Die 2.1 (um2)                  13,056.1         284,459          14,115.4         303,053
Die 2.2 (um2)                  12,463.9         273,369          13,653.0         294,350
Die area goal (um2)            12,700           278,000          13,700           297,000
Utilization 2.1                56.1 %           strip 52.0 %     56.1 %           strip 52.5 %
Utilization 2.2                58.1 %           strip 51.8 %     57.9 %           strip 52.2 %
Cell area 2.1 / 2.2 (um2)      7,003 / 6,917    4,524 / 4,168    7,578 / 7,563    4,735 / 4,308
Synthesized cells 2.1 / 2.2    30,479 / 30,369  14,237 / 14,223  33,932 / 34,082  14,436 / 14,286
Hold buffers 2.1 / 2.2         2,211 / 1,551    6,205 / 1,588    2,269 / 1,535    8,999 / 2,284
=============================  ===============  ===============  ===============  ===============

2 Area by part
==============

``scripts/area_breakdown.py`` gives the routed area by part, in um2, for
release 2.1 and the release 2.2 run. The node's figures are the top's
cells over the whole die.

=================================  ================  =================  ================  =================
Part                               tile 2.1 / 2.2    node 2.1 / 2.2     m3t 2.1 / 2.2     m3n 2.1 / 2.2
=================================  ================  =================  ================  =================
Registers                          4,046 / 4,046     2,642 / 2,642      4,191 / 4,190     2,642 / 2,642
Logic                              2,215 / 2,165     654 / 652          2,604 / 2,544     665 / 659
Clock buffers, inverters, line     181 / 179         125 / 130          190 / 193         119 / 240
Clock gates, lockup latches        62 / 62           12 / 11            62 / 62           11 / 11
Hold buffers                       183 / 116         512 / 115          197 / 114         734 / 168
Repair buffers                     191 / 223         518 / 558          207 / 333         504 / 529
Port buffers                       40 / 39           59 / 55            41 / 41           56 / 54
Link drivers                       75 / 75           \-                 75 / 75           \-
Spare and tie cells                12 / 12           5 / 5              12 / 12           5 / 5
Taps                               48 / 46           172 / 169          49 / 48           160 / 158
Decap and filler cells             5,517 / 5,023     23,805 / 23,420    5,980 / 5,541     24,192 / 23,703
=================================  ================  =================  ================  =================

The tiles lose their empty core (decap and fill, 494 and 439 um2 less) and
a third of their hold area, and gain 32 and 126 um2 of repair buffers on
the longer wires of a placement over the whole core. The tops lose 397 and
566 um2 of hold buffers.

3 The tops' hold buffers by class
=================================

``scripts/hold_classes.tcl`` groups the tops' hold buffers by the driver
and the pins of each buffer's chain, at FF in the functional mode, on
sign-off's extraction. Need is the delay that the path must take from its
startpoint, and slack the mean hold slack left, in ps.

=======================  ==========================  ==========================
Class                    node 2.1 / 2.2              node_m3 2.1 / 2.2
                         (buffers, need, slack)      (buffers, need, slack)
=======================  ==========================  ==========================
Scan hops                490, -5.5, 28.4 /           508, -5.0, 28.1 /
                         76, 8.4, 14.9               197, 0.6, 20.3
Top to tile links        71, -3.8, 54.6 /            227, 0.8, 60.6 /
                         6, 21.7, 28.9               68, -17.0, 63.0
Tile to top links        1,574, -43.1, 109.5 / 0     3,346, -39.9, 139.9 /
                                                     0
SRAM pins                473, 46.6, 45.2 /           464, 53.1, 45.5 /
                         12, 33.6, 23.9              31, 39.5, 29.8
Ports                    3,102, 58.8, 36.0 /         3,400, 55.3, 52.0 /
                         1,265, 54.5, 14.7           1,435, 47.6, 23.0
Register to register     495, 5.3, 32.2 /            1,054, 6.5, 35.5 /
                         229, 11.4, 19.3             552, 13.6, 17.5
Synchronizers            0 / 0                       0 / 1, -4.9, 22.1
Total                    6,205 / 1,588               8,999 / 2,284
=======================  ==========================  ==========================

4 Power by class
================

Sign-off's power check gives, at the typical corner on the workloads of
release 2.0 (``case=stream``, ``case=stream_m3`` and the node's
``test=workload``), the figures below in mW. The node's macro class holds
its 16 tiles at their own run's power and the ten SRAMs at their Liberty
power plus the 1.5 mW each of the limits, both estimates.

==============  =================  =================  =================  =================
Class           tile 2.1 / 2.2     node 2.1 / 2.2     m3t 2.1 / 2.2      m3n 2.1 / 2.2
==============  =================  =================  =================  =================
Total           11.358 / 10.945    232.449 / 224.850  14.635 / 14.462    286.639 / 282.834
Internal        6.483 / 6.150      31.121 / 30.279    8.244 / 8.031      32.043 / 31.211
Switching       4.832 / 4.758      3.298 / 3.142      6.346 / 6.388      4.100 / 3.935
Leakage         0.043 / 0.037      1.308 / 1.305      0.045 / 0.043      1.330 / 1.304
Clock           2.091 / 1.941      1.734 / 1.806      2.433 / 2.513      1.878 / 2.483
Sequential      4.013 / 4.017      2.078 / 2.088      5.132 / 5.073      2.462 / 2.466
Combinational   5.253 / 4.987      3.628 / 2.544      7.070 / 6.876      4.817 / 3.193
Macro           0 / 0              225.009 / 218.413  0 / 0              277.481 / 274.691
==============  =================  =================  =================  =================

The goals are 11.7, 240, 15.0 and 295 mW. The vector files that the power
runs read (the 20 files of ``tests/cases/tile_stream``,
``tile_stream_m3``, ``node_workload`` and ``m3/node_workload``) have the
SHA-256 that the release 2.1 record lists.

5 Timing, skew and worst paths
==============================

Setup is bound at SS and hold at FF at every level. The worst paths of
each level follow, from sign-off's reports of the functional mode.

=======  ===========  =============================================================
Level    Slack (ps)   Worst path
=======  ===========  =============================================================
tile     setup +31.4  ``chain_out_stop`` to ``u_chain_stage.exit_valid``
         hold +6.8    ``u_share_store`` entry 5 to entry 4 (scan hop)
node     setup +23.9  ``prior_tvalid`` to ``u_store.u_prior.accept_open``
         hold -4.8    ``u_reset.tile_row_n[3]`` to ``u_tile_14/core_rst_n``
tile_m3  setup +38.7  ``u_soft_mapper.u_dimension.t1[1]`` to ``factor[10]``
         hold +6.9    ``ring_in_data[22]`` to ``u_ring_stage.entry_data[22]``
node_m3  setup +2.1   ``prior_tvalid`` to ``u_store.u_prior.accept_open``
         hold +4.4    ``u_receiver.g_entry[6].held[69]`` to ``u_injector.ring_data[245]``
=======  ===========  =============================================================

In release 2.1 the worst paths were ``chain_in_valid`` to the chain entry
gate for setup in both tiles (+31.8 and +9.9 ps) and ``prior_tvalid`` to
``u_store.u_prior.held`` in both nodes (+18.8 and +5.7 ps), and for hold
``scan_in[3]`` and ``chain_in_data[88]`` into the chain stage (+1.6 and
+5.2 ps) and reset and parser paths of the tops (+12.6 and +10.9 ps).

The one failing path of the two-unit node runs from a register of the
top's reset tree, whose clock pin the ECO had delayed as an early register
with three ``BUFx2`` cells, to the reset pin of tile 14. The ECO padded
hold to 12 ps on its own extraction; sign-off reads it 17 ps worse.

The skew across each node (own check, SS / FF) and inside each tile
(sign-off's figure) are given below.

==========================  ================  ================
Figure                      2.1               2.2
==========================  ================  ================
node, across the node       93.7 / 81.8 ps    85.9 / 119.9 ps
node_m3, across the node    96.2 / 87.6 ps    98.5 / 86.5 ps
tile, inside                27.3 ps           43.4 ps
tile_m3, inside             20.9 ps           25.5 ps
==========================  ================  ================

The two-unit tile's tree spread grew with placement over the whole core
(run record ``runs/area_r36_r45_n36_n50.rst``, section 6), and its
node is over the limit at FF on the falling edge.

6 Own checks
============

The design's own checks ran after the four runs in the same tree, 46 in
all. Every check of the three-unit design passed (23). Of the two-unit
design's 23, the four of the node at FF failed: flat timing, -6.5 ps of
hold in both modes, and skew, 119.9 and 119.8 ps. The figures are given
below (flat timing as the worst setup / hold of both modes at SS and FF,
skew as SS / FF).

==============================  ================  ================  ================  ================
Check                           tile              node              tile_m3           node_m3
==============================  ================  ================  ================  ================
Flat timing (ps)                +3.7 / +6.8       +23.5 / -6.5      +15.8 / +6.6      +1.4 / +4.5
Skew over every register (ps)   55.2 / 27.5       85.9 / 119.9      46.5 / 26.7       98.5 / 86.5
SLVT share                      7.1 %             2.7 % (top)       8.1 %             2.0 % (top)
Scan shift, reset X             pass              pass, 16 chains   pass              pass, 16 chains
Gating proof                    pass (two units)                    pass (three)
==============================  ================  ================  ================  ================

The tile's floorplan checks on the routed tiles passed, with 58.1 % and
57.9 % utilization. The node's floorplan check on the final DEFs gives
channels of 9.960 um and 9.966 to 9.996 um, ratios of 1.204 and 1.197 and
strips of 51.8 % and 52.2 %.

7 Not done or not checked
=========================

- The two-unit node is not signed off (slack and own skew), and no ECO on
  its routed database was made, because an ECO would change the layout
  after the release run.
- The node_m3 setup margin fell from +5.7 to +2.1 ps on the same port
  path (``prior_tvalid``, with its budget of 550 ps): the ECO keeps 10 ps
  of setup on its own extraction, which sign-off reads 8 ps worse there.
- The three-unit top's clock buffers doubled (119 to 240 um2, 0.6 mW more
  clock power): the ECO gave 1,727 registers ahead of the mean a delay
  cell of their own at the clock pin.
- The tile's skew inside rose from 27.3 to 43.4 ps (two units) and from
  20.9 to 25.5 ps (three units) with placement over the whole core.
