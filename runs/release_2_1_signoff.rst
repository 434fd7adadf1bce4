..  ==========================================================================
..  release_2_1_signoff.rst  Whole sign-off runs of release 2.1
..  ==========================================================================

====================================================================
Runs r35s, n34s, r35s_m3 and n35s_m3: whole sign-off of release 2.1
====================================================================

Release 2.1 recovers power in both configurations. Its levels were rebuilt
from RTL to GDS by ``make signoff SIGNOFF_ARGS=--record`` in clean
checkouts with an empty build tree and the locked folder beside them, on a
machine of 15 cores.

* The two-unit levels come from a clean checkout of commit ``1bab2c3``
  (runs r35s and n34s). That run was stopped once the node's run had
  ended, and ``make -k checks`` then ran the design's own checks in the same
  tree.
* The three-unit levels come from a clean checkout of commit ``c1748e1`` by
  ``make signoff SIGNOFF_LEVELS="tile_m3 node_m3" SIGNOFF_ARGS=--record``
  (runs r35s_m3 and n35s_m3), with the design's own checks. Commit
  ``c1748e1`` changes only the node ECO's placement of a fine cell that is
  added behind a line buffer. The two-unit node adds none, and its final
  DEF built at ``c1748e1`` has the SHA-256 of run n34s
  (``45a1043dc3d5b05d...``), as does the two-unit tile's.

The verdict lines follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS tile_m3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node_m3: 30 passed; not applicable: frozen, antenna, rebuilt, record

The lock check passed at all four levels. ``signoff run --release`` then
passed on every level in the same checkouts, with the record compared.

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS tile_m3: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node_m3: 31 passed; not applicable: frozen, antenna, rebuilt

1 Power by class
================

Sign-off's power check gives, at the typical corner on the workloads of
release 2.0 (``case=stream``, ``case=stream_m3`` and the node's
``test=workload``), the figures below in mW, against the release 2.0 runs
r21s5, n18s5, r25s and n23s. The node's macro class holds its 16 tiles at
their own run's power and the ten SRAMs at their Liberty power plus the
1.5 mW each of the limits, both estimates.

Two units:

==============  ========  ========  ========  ========
Class           tile 2.0  tile 2.1  node 2.0  node 2.1
==============  ========  ========  ========  ========
Total             14.515    11.358   283.029   232.449
Internal           8.722     6.483    31.157    31.121
Switching          5.753     4.832     3.321     3.298
Leakage            0.039     0.043     1.312     1.308
Clock              2.982     2.091     1.841     1.734
Sequential         5.949     4.013     2.097     2.078
Combinational      5.584     5.253     3.567     3.628
Macro              0.000     0.000   275.525   225.009
==============  ========  ========  ========  ========

Three units (m3t is ``tile_m3``, m3n is ``node_m3``):

==============  ========  ========  ========  ========
Class           m3t 2.0   m3t 2.1   m3n 2.0   m3n 2.1
==============  ========  ========  ========  ========
Total             17.273    14.635   328.314   286.639
Internal          10.121     8.244    31.714    32.043
Switching          7.113     6.346     3.927     4.100
Leakage            0.039     0.045     1.308     1.330
Clock              3.111     2.433     1.959     1.878
Sequential         6.783     5.132     2.468     2.462
Combinational      7.379     7.070     4.207     4.817
Macro              0.000     0.000   319.680   277.481
==============  ========  ========  ========  ========

The goals are 13.0, 260, 15.5 and 300 mW. The node's goal follows from 16
tiles at their goal, the top as in release 2.0 and the SRAMs' 43.3 mW.

2 Power by part
===============

``scripts/power_breakdown.py`` sums sign-off's per-instance table
(``power/instances.tsv``) by part, in mW. Logic cells, whose flat names
carry no unit, go to the unit whose registers they reach most. The tables
below group the parts; the script prints every unit.

Two-unit tile:

========================  ========  ========  =======  =========  =========
Part                        2.0 mW    2.1 mW   Change  2.0 cells  2.1 cells
========================  ========  ========  =======  =========  =========
clock tree                   2.830     1.948   -0.882       1113       1081
clock gates                  0.151     0.143   -0.008        229        231
flops, MAC units             2.276     1.723   -0.553       1803       1809
flops, chain stage           1.606     0.730   -0.876       1033       1033
flops, ring stage            0.858     0.403   -0.455        525        525
flops, other units           1.209     1.157   -0.052       7736       7736
hold buffers                 0.558     0.330   -0.228       3581       2211
repair and port buffers      1.630     1.488   -0.142       3582       3298
logic, MAC units             2.054     2.016   -0.038       8344       7243
logic, other units           1.341     1.420   +0.079      10863      11771
Sum of the table            14.513    11.358   -3.155
========================  ========  ========  =======  =========  =========

Three-unit tile:

========================  ========  ========  =======  =========  =========
Part                        2.0 mW    2.1 mW   Change  2.0 cells  2.1 cells
========================  ========  ========  =======  =========  =========
clock tree                   2.955     2.295   -0.660       1131       1180
clock gates                  0.156     0.138   -0.018        232        234
flops, MAC units             2.710     2.291   -0.419       2195       2204
flops, chain stage           1.757     1.004   -0.753       1033       1033
flops, ring stage            0.963     0.548   -0.415        525        525
flops, other units           1.352     1.288   -0.064       7736       7736
hold buffers                 0.666     0.487   -0.179       3104       2269
repair and port buffers      2.212     1.899   -0.313       3979       3347
logic, MAC units             2.741     2.748   +0.007      11109      10025
logic, other units           1.762     1.938   +0.176      11202      12011
Sum of the table            17.274    14.636   -2.638
========================  ========  ========  =======  =========  =========

The top of the two-unit node (the tiles are macros and count with their
own runs):

========================  ========  ========  =======  =========  =========
Part                        2.0 mW    2.1 mW   Change  2.0 cells  2.1 cells
========================  ========  ========  =======  =========  =========
clock tree                   1.814     1.702   -0.112        830        658
clock gates                  0.027     0.032   +0.005         39         39
flops, other units           2.096     2.079   -0.017       7251       7253
hold buffers                 1.283     1.344   +0.061       6292       6205
repair and port buffers      1.697     1.761   +0.064       5746       6425
logic, other units           0.587     0.524   -0.063       6932       6929
SRAM macros (Liberty)       28.285    28.288   +0.003         10         10
Sum of the table            35.789    35.730   -0.059
========================  ========  ========  =======  =========  =========

The top of the three-unit node:

========================  ========  ========  =======  =========  =========
Part                        2.0 mW    2.1 mW   Change  2.0 cells  2.1 cells
========================  ========  ========  =======  =========  =========
clock tree                   1.930     1.848   -0.082        763        626
clock gates                  0.029     0.031   +0.002         39         39
flops, other units           2.471     2.461   -0.010       7254       7252
hold buffers                 1.270     1.814   +0.544       5079       8999
repair and port buffers      2.151     2.211   +0.060       5993       5646
logic, other units           0.785     0.789   +0.004       6997       7056
SRAM macros (Liberty)       28.314    28.314   +0.000         10         10
Sum of the table            36.950    37.468   +0.518
========================  ========  ========  =======  =========  =========

The three largest shares of release 2.0 and what became of them:

* The clock tree (19.5 % of the two-unit tile) lost 0.88 mW there, because
  1,520 ring and chain flops and all but one accumulator of each MAC unit
  left the free tree or a gate that was always open.
* The MAC units' flops (15.7 %) lost 0.55 mW: the accumulators, which
  rotated as a ring on every Gram step, now clock one entry an operation.
  Their operand, partial and product registers stay clocked in 82 % of the
  cycles, because the units are that busy.
* The MAC units' logic (14.2 %) is unchanged, as the work is.
* The chain and ring stages' flops, the largest single unit, lost 0.88 and
  0.46 mW: their gates now pass 39 % and 32 % of the edges, the words'
  share of the cycles, where they passed every edge.

The tops changed little (the top logic of the two-unit node is 7.44 mW
against 7.50 mW). Their 6,205 and 8,999 hold buffers, 1.3 mW each,
were not touched in this release.

3 Hold buffers, skew and size
=============================

The figures below come from the same runs.

=============================  ===============  ===============  ===============  ===============
Figure                         tile             node (top)       tile_m3          node_m3 (top)
=============================  ===============  ===============  ===============  ===============
Hold buffers, 2.0 / 2.1        3,581 / 2,211    6,292 / 6,205    3,104 / 2,269    5,079 / 8,999
Cells, synthesized, 2.1        30,474           14,235           33,927           14,434
Cell area, 2.1                 7,003 um2        4,524 um2        7,578 um2        4,735 um2
Utilization, 2.1               56.1 %           52.0 % strip     56.1 %           52.5 % strip
Setup at SS, 2.0 / 2.1         +24.0 / +31.8    +9.4 / +18.8     +34.6 / +9.9     +16.6 / +5.7
Hold at FF, 2.0 / 2.1          +7.5 / +1.6      +11.7 / +12.6    +7.1 / +5.2      +4.9 / +10.9
Flat timing, setup / hold      +9.5 / +1.3      +18.8 / +7.6     +8.0 / +5.9      +0.7 / +7.2
Tile skew, sign-off / own SS   27.3 / 49.1      \-               20.9 / 54.3      \-
Skew across the node, SS / FF  \-               93.7 / 81.8      \-               96.2 / 87.6
=============================  ===============  ===============  ===============  ===============

Slacks are in ps. The three-unit tile lost setup slack against release 2.0
on the ``chain_in_valid`` path of row 66 of the design review, and the
three-unit node on the priors port; both meet. The three-unit top's hold
buffers rose from 5,079 to 8,999. That rise was not analysed, and it costs
0.54 mW, inside the node's goal.

The tile's skew has two figures: sign-off's ``clock_skew_ns`` over the
registers it compares, and the project's check over every register, which
counts the earliest early and latest late arrival of both edges. Neither
meets the plan's 20 ps. The tree builder leaves 12 to 15 ps, and
legalization, repair and routing add about 30 ps at SS (runs r26 to r32).

4 Worst paths
=============

The worst setup path at SS and hold path at FF of each level, in the
functional mode, from sign-off's timing reports:

=========  ===========================================  ===========================================
Level      Worst setup at SS                            Worst hold at FF
=========  ===========================================  ===========================================
tile       ``chain_in_valid`` to the chain entry gate,  ``scan_in[3]`` to
           +31.8 ps                                     ``u_chain_stage.oldest[0]``, +1.6 ps
node       ``prior_tvalid`` to                          ``u_reset.u_core_sync.plain_stage[1]`` to
           ``u_store.u_prior.held[18]``, +18.8 ps       ``plain_stage[0]`` (scan path), +12.6 ps
tile_m3    ``chain_in_valid`` to the chain entry gate,  ``chain_in_data[88]`` to
           +9.9 ps                                      ``u_chain_stage.entry_data[88]``, +5.2 ps
node_m3    ``prior_tvalid`` to                          ``u_store.u_parser.lane[0]`` to
           ``u_store.u_prior.held[3]``, +5.7 ps         ``odd_address[0]``, +10.9 ps
=========  ===========================================  ===========================================

5 Vectors of the power runs
===========================

The power runs read the vector files below. Each has the same SHA-256 at
commit ``882ad7e`` (release 2.0) as at the commits of this release.

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
tests/cases/tile_stream/chain_in.hex        8ced93fbe06071c23b54c826bb6fbd86e67fd2ce183344a1b99dcd5317819bae
tests/cases/tile_stream/chain_out.hex       cc0de6fdb1434d9f5272f123ce180c74bc8fc9e71b1fb54775a234805a18bf63
tests/cases/tile_stream/params.hex          0b8b67cdfa9090a53c7cef2eab7ee4993a328b523b4754b20cb586cc910ba589
tests/cases/tile_stream/ring_in.hex         85c16eb4d51909a3c8cfab997e63260c176e9996789d7489719ced57d5393f9f
tests/cases/tile_stream/ring_out.hex        37514633021ce3e9c4ecc7cc348fea0b076696237af39c11f863878d33163efa
tests/cases/tile_stream_m3/chain_in.hex     8ced93fbe06071c23b54c826bb6fbd86e67fd2ce183344a1b99dcd5317819bae
tests/cases/tile_stream_m3/chain_out.hex    cc0de6fdb1434d9f5272f123ce180c74bc8fc9e71b1fb54775a234805a18bf63
tests/cases/tile_stream_m3/params.hex       193eda2af351f9acd2084e02af0dd8ad7f85b75ce460e59fcbd92459ab8ce16b
tests/cases/tile_stream_m3/ring_in.hex      5a0780e9eac929d52c708c6da74b6b3b2bc87f6cc619dde3ba75cd3f7bae36a6
tests/cases/tile_stream_m3/ring_out.hex     c2545e6b2ab48388925e898ac5f8139e49543c8c94950a1109e5b8eda2359180
tests/cases/node_workload/chain_in.hex      91bee980bd310591baa8da35a243af968d38afaf2beab9312b0c45b247a1bdfb
tests/cases/node_workload/chain_out.hex     1d3ecba547df0e0cf3b55d73e0fefaa3ae2582db80987c4444f4d950782fa87c
tests/cases/node_workload/load.hex          cf7900f7f670fd624164314326c6231f0583615da8fd5fcac26f0609b5ccdeed
tests/cases/node_workload/params.hex        df79b62a3ae40cf431d62aab74397fe846d347de277160ae0c89ab329bc39c72
tests/cases/node_workload/prior.hex         3ce199fd0eaa8c2d1e04bcc5dd9eda93cf7fe1fee3bc43519fac1e31fe98018f
tests/cases/m3/node_workload/chain_in.hex   91bee980bd310591baa8da35a243af968d38afaf2beab9312b0c45b247a1bdfb
tests/cases/m3/node_workload/chain_out.hex  1d3ecba547df0e0cf3b55d73e0fefaa3ae2582db80987c4444f4d950782fa87c
tests/cases/m3/node_workload/load.hex       cf7900f7f670fd624164314326c6231f0583615da8fd5fcac26f0609b5ccdeed
tests/cases/m3/node_workload/params.hex     04adeda55a1d9aa2cd82baf59caf9903b944c9bf68cdcf74a183f04291c0b3c9
tests/cases/m3/node_workload/prior.hex      3ce199fd0eaa8c2d1e04bcc5dd9eda93cf7fe1fee3bc43519fac1e31fe98018f
==========================================  ================================================================

6 Changes of the release
========================

The changes that the runs carry, each with the run that decided it:

* Clock gating of the ring and chain data registers and one MAC
  accumulator clocked an operation (specification, section 6.7; runs r26
  and r27; design review, row 66).
* The MAC head read as an AND-OR select over the entries that exist, so
  that the three-unit tile's equivalence check ends (run r33).
* No hold repair on global-route estimates, exact padding on extracted
  wires, and the tile's aspect derived from the node's 1.2 : 1, for both
  designs (runs r28 and r29).
* The node's skew rounds on sign-off's extraction, a line buffer priced at
  its step, the top tree's leaves aimed at 48 ps, and a fine cell added at
  the tree's root (runs n24 to n35).
* Scan segments kept off synchronizers' first stages as intended (run n32,
  the first release run, whose two-unit node failed sign-off's crossing
  check).

7 Release check and open items
==============================

``signoff run --release`` passed on all four levels. The
hand-off views were built and read back by ``make handoff`` and ``make
handoff_m3`` in the two checkouts after the runs, and their read-back passed. The other open items are those of the README.
