..  ==========================================================================
..  tile_r20_signoff.rst  Whole sign-off run of the tile at release
..  ==========================================================================

============================================
Run r20: whole sign-off of the tile, release
============================================

The tile was rebuilt from RTL to GDS by ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of commit b9801d3, with an
empty build tree, and judged by the whole ``signoff run
signoff/tile.toml --record``. The run passed every check that applies.
Its verdict lines follow.

::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  bench        15 of 15 items passed, 39 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 72 s
  PASS  crossings    2 of 2 items passed, 90 s
  PASS  equiv        5 of 5 items passed, 113 s
  PASS  electrical   13 of 13 items passed, 141 s
  PASS  slack        30 of 30 items passed, 145 s
  PASS  lvs          7 of 7 items passed, 170 s
  PASS  routing      6 of 6 items passed, 237 s
  PASS  mutants      2 of 2 items passed, 280 s
  PASS  gatesim      24 of 24 items passed, 322 s
  PASS  drc          3 of 3 items passed, 348 s
  PASS  rtl          6 of 6 items passed, 363 s
  PASS  power        3 of 3 items passed, 386 s
  PASS  ir           2 of 2 items passed, 436 s
  PASS  clocks       10 of 10 items passed, 755 s
  PASS  sdc          20 of 20 items passed, 756 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       7 of 7 items passed, 55 s
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, record

Its main figures are given in the next table, against run r10, the tile's
first passing run.

=====================================  =================  =================
Figure                                 Run r10            Run r20
=====================================  =================  =================
Setup slack, SS                        +2.0 ps            +27.9 ps
Hold slack, FF                         +0.7 ps            +8.7 ps
Clock skew (sign-off figure)           17.1 ps            38.6 ps
Port skew, SS                          8.1 ps             23.6 ps
Clock-pin slew, typical                28.8 ps            30.0 ps
Synthesized cells                      30,772             30,932
Utilization                            59.3 %             57.4 %
Die                                    114.48 x 111.78    115.56 x 112.32
                                       um                 um
Die area, goal 13,300 um2              12,797 um2         12,980 um2
Static drop                            0.16 %             0.14 %
Power on the workload                  12.5 mW            12.6 mW
Line and branch coverage               99.6 %, 99.1 %     99.6 %, 99.1 %
Mutants caught, control                100 %, 95 %        100 %, 95 %
=====================================  =================  =================

The slack and the utilization gained from the scan order by clock leaf,
the link drivers and the port budgets of runs r12 to r20. The clock skew
inside the tile rose from 17.1 ps to 38.6 ps. The plan allots the tile 20
ps of the node's 100 ps, which this run does not meet, and the port
register farthest from the mean is a scan lockup latch (23.6 ps after the
mean at SS), which moved onto its last flop's leaf in run r19. The node's
skew over every register, tiles included, stays within its 100 ps (run
n17). No check was skipped.
