..  ==========================================================================
..  area_r36_r45_n36_n50.rst  Area recovery, runs r36 to r45, n36 to n50
..  ==========================================================================

=======================================================
Runs r36 to r45 and n36 to n50: area recovery
=======================================================

The runs below were made with ``make tile node`` and ``make VARIANT=m3
tile node`` from RTL to the timing views, two to seven minutes a design.
The area tables come from ``scripts/area_breakdown.py`` on the final DEF
and netlist of each level, and the hold classes from
``scripts/hold_classes.tcl`` at the fast corner in the functional mode
(``make area-report``). The tables of release 2.1 read its routed
databases, with sign-off's fast-corner extraction for the hold classes;
those of run r45 and n45 read the flow's own extraction.

1 Where the area went
=====================

The area of release 2.1 by part is given in the next table, in um2. A
tile's core is its die less a 1.080 um ring; a node's top cells are counted
over the whole die, with those in the strip in brackets.

=================================  ==========  ==========  ================  ================
Part                               tile        tile_m3     node (strip)      node_m3 (strip)
=================================  ==========  ==========  ================  ================
Die                                13,056.1    14,115.4    284,459           303,053
Core                               12,567.1    13,606.6    277,711           296,093
Registers                          4,046.0     4,190.5     2,641.7 (2,532)   2,642.1 (2,530)
Logic                              2,214.6     2,604.4     654.0 (635)       665.0 (649)
Clock buffers, inverters, line     180.5       189.7       125.0 (114)       118.5 (109)
Clock gates, lockup latches        61.5        62.3        11.5 (11)         11.1 (11)
Hold buffers                       183.3       196.6       511.6 (474)       733.9 (660)
Repair buffers                     190.5       206.8       517.7 (432)       503.9 (420)
Port buffers                       39.9        40.5        58.6 (58)         55.9 (56)
Link drivers                       75.1        75.1        \-                \-
Spare and tie cells                11.5        11.5        4.5 (2)           4.5 (2)
Taps                               47.5        49.1        172.4 (137)       160.0 (123)
Decap and filler cells             5,516.6     5,979.7     23,804.5          24,192.3
Cells, taps and fill aside         7,003.1     7,577.9     4,524.4           4,734.7
Utilization (tile), strip          56.1 %      56.1 %      52.0 %            52.5 %
=================================  ==========  ==========  ================  ================

The three largest shares that the design does not fix were these:

- The empty core of the tiles. The routed tiles held 56.1 % of their cores,
  because the outline allowed 15 % of growth after scan swap (run r12) and
  the design used 11.7 % and 11.3 %. The rest, 5,517 and 5,980 um2, was
  decap and fill. Placement at a density of 0.62, with the cells covering
  53 % of the core, left bands along the north and south edges and the
  corners empty, as the layout pictures showed.
- The tops' hold buffers, 6,205 and 8,999 cells (512 and 734 um2), more
  than 40 % of the tops' cell count.
- The tiles' hold and repair buffers, 374 and 403 um2, of which 183 and 197
  um2 were hold buffers on the ring and chain ports.

The strip was sized for 4,400 um2 of top cells from run n13. The routed
strips held 4,395 and 4,558 um2, so the strip came out at 52.0 % and
52.5 %.

2 The tops' hold buffers by class
=================================

The hold buffers of the tops of release 2.1 are grouped below by the
driver and the pins that each buffer's chain reaches. Start is the mean
arrival at the path's startpoint, capture the mean capture clock arrival,
need the delay that the path must take from its startpoint (capture less
start, plus uncertainty and the hold check), and slack the mean hold slack
that the padding left, all at FF in ps.

=======================  ==============================  ==============================
Class                    node: buffers, need, slack      node_m3: buffers, need, slack
=======================  ==============================  ==============================
Scan hops                490, -5.5, 28.4                 508, -5.0, 28.1
Top to tile links        71, -3.8, 54.6                  227, 0.8, 60.6
Tile to top links        1,574, -43.1, 109.5             3,346, -39.9, 139.9
SRAM pins                473, 46.6, 45.2                 464, 53.1, 45.5
Ports                    3,102, 58.8, 36.0               3,400, 55.3, 52.0
Register to register     495, 5.3, 32.2                  1,054, 6.5, 35.5
Synchronizers            0                               0
Total                    6,205                           8,999
=======================  ==============================  ==============================

The links from tile 15 (``ring_out_data`` to ``u_return.near_data`` and
``chain_out_data`` to ``u_sender.skid_data``) need no delay at all, yet
held 1,574 and 3,346 buffers with 110 and 140 ps of slack. These were
added before the node's clock was balanced on extracted wires. At the
route stage the top's registers arrived 61 ps (two units) and 82 ps (three
units) after the tile registers, and the following stage took 3 and 4 fine
cells out of the top branch. The route stage also repaired every end near
its 5 ps margin: its repair found 1 and 83 ends short and added 1,479 and
3,672 buffers. The tree stage had repaired hold on global-route estimates,
4,705 and 5,118 buffers, which read the top's registers up to 20 ps late at
the fast corner. The three-unit top's rise from 5,079 buffers in release
2.0 comes from the 3,346 buffers on the tile 15 links. Its ECO moved the
top branch 100 ps in release 2.1, against the 60 ps of the two-unit node.

The port paths are the one class with a real need of about 58 ps. The
inputs count their budget from a register near the mean arrival, whose
clock takes the early derate of 5 % over some 420 ps, while the port
registers behind their gates take the late derate, with no common path
credited. Their 36 and 52 ps of slack were padding beyond the margin.

3 Runs
======

The runs and their results are listed below. Setup is the flow's own
worst slack at SS (two units / three units). Hold buffer counts come from
the final DEF where it was kept, and otherwise from the repair messages of
the stage logs.

=====  ===============================================  ==============================================
Run    Change                                           Result
=====  ===============================================  ==============================================
r36    growth from run r35s (11.7 %, 11.3 %), density   tile dies 12,653 and 13,665 um2, 58.0 % and
       = cells' share + 0.01 (0.55), pins over the      58.0 % routed; 2,399 hold buffers in the
       edge                                             two-unit tile; setup +14.9 / +14.6 ps
n36    nodes on the r36 tiles                           dies 277,354 and 295,475 um2; about 7,000
                                                        and 7,900 top hold buffers; +11.4 / +34.5 ps
n37    hold repaired only to -20 ps on estimates;       2,987 and 2,877 top hold buffers; -3.9 /
       routed ends padded only when short of 5 ps       +3.5 ps; sign-off of the two-unit node: setup
                                                        -0.2 ps, hold -2.0 ps at FF (3 ends)
r37    HB delay cells for hold padding; slack recovery  two-unit tile: 1,427 hold buffers (116 um2
       on the routed tile                               against 207); recovery gave 5 um2
n38    HB delay cells for the nodes' hold padding       1,428 and 1,865; +1.6 / +25.0 ps
n39    exact extraction in the routed repair, 10 ps     1,427 and 1,868; +13.5 / +25.0 ps
       of setup kept clear
n40    the route stage pads no hold, the ECO pads       1,418 and 1,453; +11.3 / +24.9 ps
       after the clock balance
r39    figures from r38 and n40 (growth 10.2 % and      tile dies 12,514 and 13,551 um2, nodes
n41    10.5 %, strip 4,059 and 4,079 um2)               274,272 and 292,562 um2; 1,460 and 1,604
                                                        tile and 1,300 and 1,290 top hold buffers;
                                                        tile sign-off: setup -8.5 ps through an
                                                        input port buffer resized to HB1xp67
r40    input port buffers keep their cells in hold      three-unit tile -36.5 ps at the chain entry
n42    repair                                           gate's enable
r41    no slack recovery                                unchanged, -36.3 ps (the gate was RVT from
n43                                                     placement on)
r42    a gate short at its enable takes the SLVT cell   three-unit tile -13.0 ps
r43    chain valid link split 390/310 ps; delay cells   tile dies 12,464 and 13,653 um2; +10.2 /
       back in the tile ECO                             +0.6 ps at chain_in_stop
r45    stop link split 230/370 ps                       1,551 and 1,535 tile hold buffers; +4.1 /
n45                                                     +8.4 ps; nodes 273,369 and 294,350 um2,
                                                        1,564 and 1,889 top hold buffers, +19.4 /
                                                        +16.4 ps; sign-off of tile_m3 passed but
                                                        the record (setup +38.7 ps, 14.462 mW); of
                                                        node_m3 hold -2.9 ps at FF (11 ends)
n46    node hold repaired to 12 ps                      1,694 and 2,332 top hold buffers; slack passes
                                                        on both nodes; own skew at SS / FF 84.7 /
                                                        103.3 and 89.4 / 108.9 ps
n47    ECO spans as the skew check counts them          three-unit node at 104.2 ps by those spans
n48    top branch aimed 60 ps early at the tree stage   three-unit ECO swapped a line buffer for six
                                                        fine cells, 122 ps by the spans; stopped
n49    the tree stage leaves one line buffer fewer      three-unit node 98.5 / 86.5 ps by the check
       than fits                                        (97.7 by the spans), slack passes; two-unit
                                                        node 112.4 ps by the spans
n50    one line buffer fewer only where four fine       the wrong count in both nodes; stopped
       cells take the rest
=====  ===============================================  ==============================================

Run r45's tiles are those of the release run. In r41 the revert of the
recovery step also took the delay cells out of the tile ECO's hold padding,
which r43 put back.

4 Causes and fixes
==================

Outline from measured figures. ``flow/figures/mac2.tcl`` and ``mac3.tcl``
hold the growth of the tile's cells from synthesis with scan swap to
routing, and the strip's routed top cells, both measured by
``scripts/area_figures.py`` on the routed layouts of a configuration. The
same tile floorplan and node geometry scripts read them for both designs.
The figures of run r39 on are those of runs r38 and n40, made with every
fix of this release but the last three.

Placement over the whole core. The target density is the cells' share of
the core at placement plus one point, 0.55 in both tiles, and the ring and
chain pins are spread over the edge in whole M4 tracks, four a pin in place
of three. Both pictures of run r36 show cells to the edges and corners. The
spread cost the tile's clock tree 35 ps of latency (287 to 322 ps mean at
SS) and widened its register spread from 19 to 28 ps, and the chain entry
gate, which drives about 500 registers, came to run 220 ps ahead of the
mean. Its enable path then missed the gate's check, which setup repair
does not treat, by 36 ps in RVT and 13 ps in SLVT. The ECO now gives a gate
short at its enable the SLVT cell, and the valid link's 700 ps are split
390/310 in place of 350/350. Hold padding on the stop's exit side left 1.6
ps of setup at ``chain_in_stop`` in the three-unit tile against 56 ps at
``chain_out_stop``, and that split became 230/370 in place of 200/400.

Tops' hold buffers. The tree stage now repairs hold only to 20 ps short of
0, the route stage repairs none, and the stage that balances the clock on
extracted wires pads only the ends short of its margin, on exact
extraction and with 10 ps of setup kept clear. No tile 15 link has a hold
buffer since run n40. The margin was 5 ps until sign-off read 11 ends of
run n45 up to 8 ps worse than the flow (the tile reset pins, the load port
and a few injector registers, -2.9 ps at worst), and is 12 ps since run
n46.

Delay cells. Hold padding in both designs may use the HB delay cells in
RVT, which the bar on xp cells had kept out. At FF an HB4xp67 gives about
34 ps in 0.102 um2 and a BUFx2 13 ps in 0.073 um2. The tiles' hold area
fell from 183 to 116 um2 and from 197 to 114 um2. Hold repair then resized
an input port buffer of the tile to HB1xp67, which drove the wire to its
register at 200 ps of slew and missed setup by 8.5 ps at sign-off (run
r39), so the input port buffers are dont_touch while the delay cells are
offered.

Slack recovery (``repair_timing -recover_power``) on the routed tile gave
back 5 um2 of 6,810 (runs r36 and r37) and was dropped.

5 After
=======

The area of runs r45 and n45 by part is given in the next table, in um2.

=================================  ==========  ==========  ================  ================
Part                               tile        tile_m3     node (strip)      node_m3 (strip)
=================================  ==========  ==========  ================  ================
Die                                12,463.9    13,653.0    273,369           294,350
Core                               11,986.2    13,152.7    266,767           287,482
Registers                          4,046.0     4,190.1     2,641.7 (2,490)   2,642.1 (2,514)
Logic                              2,165.4     2,543.6     652.9 (631)       662.1 (643)
Clock buffers, inverters, line     179.0       192.8       126.6 (111)       157.1 (144)
Clock gates, lockup latches        61.5        62.3        11.1 (11)         11.1 (11)
Hold buffers                       116.0       114.0       112.6 (111)       139.7 (135)
Repair buffers                     222.5       332.5       577.2 (467)       557.0 (463)
Port buffers                       39.1        41.0        55.0 (55)         54.4 (54)
Link drivers                       75.1        75.1        \-                \-
Spare and tie cells                11.5        11.5        4.5 (2)           4.5 (2)
Taps                               46.3        48.4        168.7 (133)       158.1 (121)
Decap and filler cells             5,023.3     5,541.3     23,406.5          23,782.7
Cells, taps and fill aside         6,916.5     7,563.0     4,181.5           4,227.8
Utilization (tile), strip          58.1 %      57.9 %      51.8 %            52.0 %
=================================  ==========  ==========  ================  ================

The tops' hold buffers of runs n45 by class are given below, at FF on the
flow's extraction.

=======================  ==============================  ==============================
Class                    node: buffers, need, slack      node_m3: buffers, need, slack
=======================  ==============================  ==============================
Scan hops                80, 5.8, 15.3                   96, 5.9, 15.8
Top to tile links        0                               65, -2.0, 44.9
Tile to top links        0                               0
SRAM pins                1, 27.3, 14.9                   16, 43.7, 25.0
Ports                    1,313, 54.8, 16.6               1,413, 59.3, 21.6
Register to register     170, 12.7, 15.8                 299, 12.4, 15.9
Total                    1,564                           1,889
=======================  ==============================  ==============================

The tiles' repair buffers grew by 32 and 126 um2, because placement over
the whole core lengthened the wires, and the three-unit top's clock
buffers by 39 um2 where its ECO delayed more register pins.

6 Skew across the node
======================

The skew check counts the earliest early and the latest late arrival of
each clock edge over every register, without derates. The node ECO
balanced mid-points of the rising edge, which read the skew 22 to 35 ps
under the check (run n46), and now balances the check's own spans, which
read the three-unit node of run n49 at 97.7 ps where the check found
98.5 ps. On those spans the tiles alone take most of the limit: in the
two-unit node the tile pins and the tile's own registers, falling edge
included, span 711 to 803 ps at SS and 439 to 514 ps at FF, and the top's
registers span 90 ps at SS. The falling edge reaches the tile's latest
registers 29 ps after the rising one at SS (its view stage's bounds, 262
to 328 ps against mid-points of 272 to 299 ps). Placing the registers over
the whole core widened the two-unit tile's tree from 19 to 27 ps between
mid-points, while the three-unit tile's stayed at 17 ps.

The top branch scales differently from the tiles' path between the
corners. The line buffers of the branch move the top 115 ps at SS and 74
ps at FF, the fine cells 25 and 11 ps, and the tiles' path scales as the
line does. The ECO found the top 52 to 82 ps late on extracted wires in
every run, and where it had no fine cells to take out it took a line
buffer out and added fine cells, which left the top early at FF (runs n46
and n48). With one line buffer fewer from the tree stage the three-unit
node met the limit at both corners (run n49). In the two-unit node the
same rule left five fine cells, and no count of fine cells or line
buffers brings both corners under 100 ps by the spans (112.4 ps at best,
at FF on the falling edge). Three attempts were made (runs n47, n48 and
n49). The release run gives the figures of the committed rule.

7 Not done or not checked
=========================

- No RTL was changed, so no design review was needed.
- Sign-off was run on r39's tile and on r45's ``tile_m3`` (all checks but
  the record), and with ``--only`` on n37 and n45's ``node_m3``. The other
  levels of these runs were judged on the flow's own figures.
- The margin of 12 ps rests on the discrepancy of one run, n45.
- The two-unit tile's clock tree was not rebuilt for a smaller spread, and
  the ECO cannot add a line buffer to the top branch.
