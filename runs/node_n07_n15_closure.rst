..  ==========================================================================
..  node_n07_n15_closure.rst  Scan stitching, clock balance and strip size
..  ==========================================================================

=====================================================
Runs n07 to n15: scan stitching, clock balance, strip
=====================================================

The node's first whole sign-off (run n06) failed crossings, electrical,
equiv and rtl, and the project's own checks failed on the clock skew over
all registers (136.1 ps at SS, 122.9 ps at FF) and on flat port-path hold.
These runs took the node through the fixes, each with ``make node`` and
the own checks of scripts.mk, and with ``signoff run --only`` where named.
Runs n07 to n12 were made on scripts that changed between runs; commit
0de0c6f holds those of run n13, and commit b0212e9 those of run n15.

Scan stitching
==============

The layout had spliced the top's flops between ``scan_in`` and each row's
first tile. Run n07 stitches each chain from its port into the first tile,
as the RTL does, and through the top's band after the row's last tile.
Sign-off of run n13 then passed equiv and rtl::

  PASS  rtl     ... note: compared only with scan_en = 0, test_mode = 0
  PASS  equiv   ...

Two paths became long scan hops: from the ports into the first tiles and
from the last tiles into their bands, up to 500 um. Flat timing timed
them at the functional clock through SI pins (-542 ps in run n07, -215 ps
in run n08), so the functional constraints leave their setup to the shift
mode. Run n13's crossing check found four bands that ended on fabric
flops feeding ``scan_out`` across the clocks, and shift-mode output hold
missed by 346 ps there; the bands now start with their fabric flops.
Reordering every segment by clock leaf took the node's hold buffers from
14,424 to 6,650 (run n07) and 4,343 (run n15).

Clock skew
==========

The skew over every register, tiles included, moved as in the next table
(own check ``clock_skew.tcl``, functional mode, SS and FF).

=====  ================================================================  =========  =========
Run    Change                                                            SS (ps)    FF (ps)
=====  ================================================================  =========  =========
n06    before                                                            136.1      122.9
n07    chains reordered, lockup latches to the tiles gone                150.9      113.2
n08    delay line of ``BUFx4f`` 40 um apart                              121.8      140.2
n09    delay line of ``BUFx12f`` 150 um apart, fine ``BUFx2`` cells      108.2      117.8
n10    overshoot delay for raised gates, early registers delayed         100.2      112.1
n11    clock ECO on extracted wires sets the fine cells                  102.0      109.1
n12    ECO sizes the H-tree leaves and delays early SRAMs                98.0       99.7
n15    ECO threshold 20 ps, strip sized for the routed logic             89.1       79.9
=====  ================================================================  =========  =========

Three causes were found. The abutted ``BUFx2`` chain of the top branch
was 2.5 times slower at SS than at FF, against 1.6 for the H-tree and the
tile's tree, so a balance at SS left the top's registers 65 to 80 ps ahead
at FF. The lockup latches and a few registers far from the strip hung on
branches that arrived up to 110 ps early. The clock stage balanced on
global routes, which read the H-tree up to 70 ps and the top's tree up to
50 ps slower than the extracted layout, and unevenly by trunk: the tile
pins spread by 29 ps once extracted (run n11) and by 2.7 ps after the ECO
(run n12). The extremes of run n15 are an SRAM clock pin (700.2 ps) and a
tile register (789.3 ps) at SS.

Area and outline
================

The strip was sized for 3,300 um2 of top logic, and run n13 routed 4,396
um2 into it (55.7 % against 52 %). With 4,400 um2 the strip is 64.21 um
wide, and run n15 routed to 51.9 % (placed 49.9 %). The node is 578.23 x
489.51 um, 1.18 : 1, 283,055 um2 against the 285,000 um2 goal.

Sign-off of run n15
===================

``signoff run --only crossings,slack,exceptions,electrical,structure`` on
run n15::

  PASS  structure    7 of 7 items passed
  PASS  crossings    6 of 6 items passed

The reset bypass (row 26 of the design review) and the turn-link slews
(row 27) passed already in run n13. The whole run of the node at commit
e0e14d2 is recorded separately.

Not checked
===========

Runs n07 to n12 were judged by the project's own checks and the flow's
reports only. DRC, LVS, the bench and the mutants were not run on them.
