..  ==========================================================================
..  release_r21s_n18s_signoff.rst  Whole sign-off runs of the release
..  ==========================================================================

=====================================================
Runs r21s and n18s: whole sign-off of tile and node
=====================================================

Both levels were rebuilt from RTL to GDS in a clean checkout of commit
03b61f3 with an empty build tree. The first ``make signoff`` call, with
``SIGNOFF_ARGS="--release --record"``, built both levels and then stopped
at sign-off, which writes the record only in a run of its own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--record`` was then called in the same tree.
Every flow stage was up to date, and both whole runs and the project's
checks were made. The tile passed 28 checks and the node 30. The last
lines of the node's run and the verdict of each run follow.

::

  PASS  electrical   13 of 13 items passed, 461 s
  PASS  slack        39 of 39 items passed, 470 s
  PASS  clocks       16 of 16 items passed, 763 s
  PASS  lvs          7 of 7 items passed, 791 s
  PASS  drc          3 of 3 items passed, 1985 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 46 s
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record

The 22 project checks that followed all printed ``CHECK PASS``. The
figures against the previous release run are given below.

=====================================  =================  =================
Figure                                 Runs r20s, n17s    Runs r21s, n18s
=====================================  =================  =================
Tile setup slack, SS                   +27.9 ps           +24.0 ps
Tile hold slack, FF                    +8.7 ps            +7.5 ps
Tile utilization                       57.4 %             57.3 %
Node setup slack, SS                   +6.1 ps            +9.4 ps
Node hold slack, FF                    +7.1 ps            +11.7 ps
Node pins over a slew limit            6                  0
Node flat timing, func SS setup        -3.4 ps            +8.8 ps
Node clock skew, own check, SS / FF    81.2 / 95.0 ps     85.4 / 90.8 ps
Strip utilization, routed              51.7 %             52.0 %
Node die area, goal 285,000 um2        283,156 um2        283,156 um2
Static drop, node                      0.71 %             0.73 %
Node power (SRAM model, estimate)      252.6 mW           256.3 mW
Verdict, tile / node                   PASS / FAIL        PASS / PASS
=====================================  =================  =================

The two flat-timing columns differ in method as well as layout: run n17s
was timed on the flow's extraction with a reference register of its own,
and run n18s on sign-off's extraction with sign-off's reference register
(record of runs r21 and n18).
