..  ==========================================================================
..  release_1_1_signoff.rst  Whole sign-off runs of release 1.1
..  ==========================================================================

=========================================================
Runs r21s2 and n18s2: whole sign-off of release 1.1
=========================================================

Release 1.1 adds the protocol models of the chain link, a testbench case or
assertion for every row of the design review, and documents. It changes no
RTL and no layout script. Both levels were rebuilt from RTL to GDS in a clean
checkout of commit 3050aa4 with an empty build tree, by
``make signoff SIGNOFF_ARGS=--record``, which took 58.5 minutes. The final
DEF, GDS and netlist files of both levels are byte-identical to those of
the release 1.0 runs r21s and n18s (MD5 sums compared), and the recorded
figures in ``runs/signoff.csv`` came out unchanged, so the file was rewritten
with the same content. The verdict lines of the two runs follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record

The bench of the node now holds the new cases of runs ``aborts`` and
``credits``, and passed 16 of 16 items on the RTL, with 24 of 24 gate-level
runs on the synthesized and final netlists. The 22 project checks that
followed all printed ``CHECK PASS``, with the figures of release 1.0.

``signoff run --release`` was then run on each level in the same tree, with
the record compared.

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS node: 31 passed; not applicable: frozen, antenna, rebuilt

The two release runs took 46.6 minutes together.

The figures of both releases are given below. Every figure of the two
sign-off reports is equal but the RTL simulation time, and the own checks
gave the same figures to the tenth of a picosecond.

=====================================  =================  =================
Figure                                 Runs r21s, n18s    Runs r21s2, n18s2
=====================================  =================  =================
Tile setup slack, SS                   +24.0 ps           +24.0 ps
Tile hold slack, FF                    +7.5 ps            +7.5 ps
Tile utilization                       57.3 %             57.3 %
Node setup slack, SS                   +9.4 ps            +9.4 ps
Node hold slack, FF                    +11.7 ps           +11.7 ps
Node flat timing, func SS setup        +8.8 ps            +8.8 ps
Node clock skew, own check, SS / FF    85.4 / 90.8 ps     85.4 / 90.8 ps
Node die area, goal 285,000 um2        283,156 um2        283,156 um2
Static drop, node                      0.73 %             0.73 %
Node power, TT, workload (estimate)    256.3 mW           256.3 mW
Node bench, RTL simulation             23.1 s             28.5 s
Verdict, tile / node                   PASS / PASS        PASS / PASS
=====================================  =================  =================

The worst setup and hold paths of each level are those of the release 1.0
record, since the layout and the parasitics are the same. The models run
outside sign-off: ``make model`` passed both at commit 3050aa4 (message
model 352,608 states, pipeline model 554,627 states, 3.7 minutes together).
``make handoff`` in the same tree built every view of both levels, and its
read-back passed (``check_views: tile, node views agree``).
