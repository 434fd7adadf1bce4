..  ==========================================================================
..  node_n17_signoff.rst  Whole sign-off run of the node at release
..  ==========================================================================

=============================================
Run n17: whole sign-off of the node, release
=============================================

The node was rebuilt from RTL to GDS by ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of commit b9801d3, with an
empty build tree, after the tile's whole run had passed on the same tile
GDS (run r20). The whole ``signoff run signoff/node.toml --record``
ended in SIGNOFF FAIL on one check. Its verdict lines follow.

::

  PASS  structure    7 of 7 items passed, 33 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  crossings    6 of 6 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 95 s
  PASS  rtl          6 of 6 items passed, 186 s
  PASS  gatesim      24 of 24 items passed, 221 s
  PASS  power        4 of 4 items passed, 383 s
  FAIL  electrical   11 of 13 items passed, 461 s
          fail slew/func/SS: 6 pins over; worst u_tile_12/chain_in_data[207]
          0.2834 ns (at most 0.2706), u_tile_08/ring_in_data[243] 0.3157 ns
          (at most 0.3048)
          fail slew/shift/SS: the same 6 pins
  PASS  slack        39 of 39 items passed, 467 s
  PASS  ir           2 of 2 items passed, 672 s
  PASS  lvs          7 of 7 items passed, 750 s
  PASS  clocks       16 of 16 items passed, 761 s
  PASS  mutants      2 of 2 items passed, 786 s
  PASS  drc          3 of 3 items passed, 2013 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 32 s
  SIGNOFF FAIL node (not signed off): 29 passed; failed: electrical

The figures against the node's first whole run (n06) are given below.

=====================================  =================  =================
Figure                                 Run n06            Run n17
=====================================  =================  =================
Setup slack, SS                        +8.8 ps            +6.1 ps
Hold slack, FF                         +3.8 ps            +7.1 ps
Turn-link pins over the slew limit     44                 6
Clock skew, own check, SS / FF         136.1 / 122.9      81.2 / 95.0 ps
Hold buffers                           14,424             about 4,400
Strip utilization, routed              about 58 %         51.7 %
Die                                    570.08 x 487.35    578.45 x 489.51
                                       um                 um
Die area, goal 285,000 um2             277,834 um2        283,156 um2
Static drop                            0.71 %             0.71 %
Synthesized cells (top)                14,208             14,218
Block period, chain latency            184, 35 cycles     184, 35 cycles
=====================================  =================  =================

The six pins lie on the longest turns of the serpentine. The tile of run
r20 has 350 ps inside each link side, and its views give its input pins
lower slew limits than those of run r19, against which all 44 pins had
passed in run n13. The link drivers leave no margin there, so a stronger
driver or a repeater on the turns is the next step; the item stands in
signoff/pending.

The project's own checks of the same run passed, but for flat timing at
SS in the functional mode: setup -3.4 ps on ``prior_tvalid`` to
``u_store.u_prior.accept_block[4]``, a port path with 550 ps outside, which
sign-off times positive. The flat run takes its port reference from the
top register nearest the mean of the top's registers, and sign-off from
its own; the few ps between them are not yet traced. Clock skew over
every register, tiles included, was 81.2 ps at SS and 95.0 ps at FF, and
the scan shift through all 16 chains, the reset X check and the SLVT share
passed.
