..  ==========================================================================
..  release_1_3_signoff.rst  Whole sign-off runs of release 1.3
..  ==========================================================================

=========================================================
Runs r21s4 and n18s4: whole sign-off of release 1.3
=========================================================

Release 1.3 changes the chain controller's rules of the specification,
sections 8.6, 8.8 and 9 (design review, rows 38 to 56), and the node
testbench's model of the controller with its new cases. It changes no RTL
and no layout script. Both levels were rebuilt from RTL to GDS in a clean
checkout of commit 05681f6 with an empty build tree, by ``make signoff
SIGNOFF_ARGS=--record`` with the flow's own core lists and thread counts,
which took 56.4 minutes on a machine of 15 cores. The verdict lines of the
two runs follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record

The node bench passed 16 of 16 items on the RTL, with the testbench of this
release, and the mutant check kept its two survivors of release 1.1. The 22
project checks that followed all printed ``CHECK PASS``. The record that
the run wrote, ``runs/signoff.csv``, is byte-identical to the one of release
1.2, so the release runs below were made at the same commit.

The build tree of release 1.2 was not kept on this machine, so the final
files could not be compared with ``cmp``. Every recorded figure, every
project check's figure and the cell counts below equal those of release
1.2. The first 16 hex digits of the SHA-256 of the final files are listed
for later comparison.

=====================================  =================  =================
Figure                                 Runs r21s3, n18s3  Runs r21s4, n18s4
=====================================  =================  =================
Tile setup slack, SS                   +24.0 ps           +24.0 ps
Tile hold slack, FF                    +7.5 ps            +7.5 ps
Tile power, TT                         14.52 mW           14.52 mW
Static drop, tile                      0.14 %             0.14 %
Node setup slack, SS                   +9.4 ps            +9.4 ps
Node hold slack, FF                    +11.7 ps           +11.7 ps
Node flat timing, func SS setup        +8.8 ps            +8.8 ps
Node clock skew, own check, SS / FF    85.4 / 90.8 ps     85.4 / 90.8 ps
Node power, TT, workload (estimate)    283.0 mW           283.0 mW
Static drop, node top                  0.82 %             0.82 %
Node die area, goal 285,000 um2        283,156 um2        283,156 um2
Cells over both levels                 509,050            509,050
Verdict, tile / node                   PASS / PASS        PASS / PASS
=====================================  =================  =================

The file digests of runs r21s4 and n18s4 are listed below.

======================  ================
File                    SHA-256, first 16
======================  ================
build/tile/final.def    535823c84add5df3
build/tile/final.gds    e55ec3683c8d109c
build/tile/final.v      74aa88508fa0b62f
build/node/final.def    12a6fc664791fb2f
build/node/final.gds    3e8850e3354b2e6d
build/node/final.v      c1658ae1368d2be4
======================  ================

``signoff run --release`` was then run on each level in the same tree at
commit 05681f6, with the record compared.

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS node: 31 passed; not applicable: frozen, antenna, rebuilt

The worst setup and hold paths of each level were not read again. Their
slacks equal those of the release 1.0 record, which gives the paths. The
two release runs took 43.0 minutes together. ``make handoff`` in the
same tree built every view of both levels, and its read-back passed
(``check_views: tile, node views agree``). ``make model`` is not part of
the release run. On the same machine, with the model files of commit
05681f6, it passed all three models with the state counts of release 1.2
(controller model 4,551,758 states, message model 706,757 states,
pipeline model 554,627 states).
