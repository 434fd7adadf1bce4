..  ==========================================================================
..  release_1_2_signoff.rst  Whole sign-off runs of release 1.2
..  ==========================================================================

=========================================================
Runs r21s3 and n18s3: whole sign-off of release 1.2
=========================================================

Release 1.2 changes the chain controller's rules of the specification,
section 8.8 (design review, rows 32 to 37), the node testbench's model of
the controller and three of its cases, and the tile's power workload. It
changes no RTL and no layout script. Both levels were rebuilt from RTL to
GDS in a clean checkout of commit 3e6c335 with an empty build tree, by
``make signoff SIGNOFF_ARGS=--record CORES=4-11``, which took 64.6 minutes.
The core list kept four cores free for other work; the thread counts are
the flow's own. The final DEF, GDS and netlist files of both levels are
byte-identical to those of release 1.1 (compared with ``cmp``). The verdict
lines of the two runs follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record

The node bench passed 16 of 16 items on the RTL and 24 of 24 gate-level
runs on the synthesized and final netlists, and the mutant check kept its
two survivors of release 1.1. The 22 project checks that followed all
printed ``CHECK PASS``, with the figures of release 1.1.

The recorded figures changed only in power, because the tile's sign-off
now takes its activity from the tile testbench's stream run (six blocks
over two iterations, 1,222.5 ns) instead of its first run (two blocks,
486.5 ns), and the node counts every tile at the tile's figure. The
record, ``runs/signoff.csv``, was committed as f1088e8.

=====================================  =================  =================
Figure                                 Runs r21s2, n18s2  Runs r21s3, n18s3
=====================================  =================  =================
Tile power, TT                         12.85 mW           14.52 mW
Node power, TT, workload (estimate)    256.3 mW           283.0 mW
Static drop, node top, VDD             0.73 %             0.82 %
Static drop, tile, VSS                 0.14 %             0.14 %
Tile setup slack, SS                   +24.0 ps           +24.0 ps
Tile hold slack, FF                    +7.5 ps            +7.5 ps
Node setup slack, SS                   +9.4 ps            +9.4 ps
Node hold slack, FF                    +11.7 ps           +11.7 ps
Node flat timing, func SS setup        +8.8 ps            +8.8 ps
Node clock skew, own check, SS / FF    85.4 / 90.8 ps     85.4 / 90.8 ps
Node die area, goal 285,000 um2        283,156 um2        283,156 um2
Verdict, tile / node                   PASS / PASS        PASS / PASS
=====================================  =================  =================

``signoff run --release`` was then run on each level in the same tree at
commit f1088e8, with the record compared.

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS node: 31 passed; not applicable: frozen, antenna, rebuilt

The worst setup and hold paths of each level are those of the release 1.0
record, since the layout and the parasitics are the same. The two release
runs took 56.5 minutes together. ``make handoff`` in the same tree
built every view of both levels, and its read-back passed
(``check_views: tile, node views agree``). ``make model`` is not part of
the release run. At commit e1d0526 it passed all three models (controller
model 4,551,758 states, message model 706,757 states, pipeline model
554,627 states, 4.2 minutes together).
