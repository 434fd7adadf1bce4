..  ==========================================================================
..  tile_r10_signoff.rst  Whole sign-off run of the tile
..  ==========================================================================

=====================================
Run r10: whole sign-off of the tile
=====================================

The routed tile of run r10 was built by ``make tile`` at commit
c54d2c8 and judged by a whole ``signoff run signoff/tile.toml
--record``. The run passed every check that applies. Its verdict lines
follow.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  lvs          7 of 7 items passed, 87 s
  PASS  grid         7 of 7 items passed, 186 s
  PASS  crossings    2 of 2 items passed, 297 s
  PASS  equiv        5 of 5 items passed, 346 s
  PASS  routing      6 of 6 items passed, 390 s
  PASS  parasitics   3 of 3 items passed, 437 s
  PASS  electrical   13 of 13 items passed, 438 s
  PASS  slack        30 of 30 items passed, 438 s
  PASS  corners      11 of 11 items passed, 438 s
  PASS  power        3 of 3 items passed, 492 s
  PASS  coverage     3 of 3 items passed, 531 s
  PASS  ir           2 of 2 items passed, 617 s
  PASS  bench        15 of 15 items passed, 764 s
  PASS  rtl          6 of 6 items passed, 896 s
  PASS  exceptions   3 of 3 items passed, 973 s
  PASS  constrained  19 of 19 items passed, 974 s
  PASS  clocks       10 of 10 items passed, 974 s
  PASS  sdc          20 of 20 items passed, 974 s
  PASS  gatesim      24 of 24 items passed, 1012 s
  PASS  drc          3 of 3 items passed, 1037 s
  PASS  mutants      2 of 2 items passed, 1087 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main figures of the run are listed below. The whole list is in
``runs/signoff.csv``.

===================================  ==============
Figure                               Value
===================================  ==============
Setup slack, func, SS                +2.0 ps
Hold slack, func, FF                 +0.7 ps
Clock skew inside the tile           17.1 ps
Clock-pin slew, typical              28.8 ps
Clock latency, SS                    300 ps
Port skew                            8.1 ps
Synthesized cells                    30,772
Registers                            11,093
Utilization                          59.3 %
Die                                  114.48 x 111.78 um
Power on the workload                12.5 mW
Static drop                          0.16 % (1.1 mV)
Line and branch coverage             99.6 %, 99.1 %
Mutants caught                       100 %, control 95 %
===================================  ==============

The utilization is 1.3 points over the planned 58%, because the clock tree,
hold padding and repair added 16% to the synthesized and scan-swapped area
against the 13% allowed for. Setup and hold slack at the slow and fast
corners are thin (2.0 ps and 0.7 ps).
