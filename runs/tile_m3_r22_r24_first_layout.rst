..  ==========================================================================
..  tile_m3_r22_r24_first_layout.rst  First layouts of the three-unit tile
..  ==========================================================================

=============================================================
Runs r22 to r24: first layouts of the tile with three units
=============================================================

The three-unit tile (level ``tile_m3``) was built by ``make VARIANT=m3
tile`` from the RTL of the two-unit tile with the units package of
``rtl/units/mac3``, at 7 threads on cores 8 to 14. Synthesis gave 34,646
cells and 6,021.4 um2, and the floorplan's own derivation gave a die of
120.528 x 117.180 um (14,123 um2, against the goal of 14,500). Each run
took about 2.5 minutes to the timing views, and sign-off about 12.5.

1 Run r22: the first layout
===========================

Sign-off passed every check of the layout, with +22.3 ps of setup and
+7.4 ps of hold, but the flow's own final report read -0.8 ps on the scan
output of chain 2, and the project's flat timing check, which the fault
check runs on the flow's extraction, failed on the clean copy.

::

  CHECK FAIL flat_timing_tile_m3_func_ss: setup WNS -0.6 ps
   500.0  500.0   clock core_clk (fall edge)
   353.1  853.1   clock network delay (propagated)
     0.0  853.1 v scan_lockup_2/CLK (DLLx1_ASAP7_75t_R)
    81.2  934.3 v scan_lockup_2/Q (DLLx1_ASAP7_75t_R)

The lockup latch of a chain sits by its scan output on the south edge and
takes the clock of the chain's last flop. After the chains were reordered
by clock leaf, the last flops of chains 2 and 3 hung on leaf buffers 61.5
and 75.3 um from their latches, so the latch of chain 2 was clocked 70 ps
after the mean of the registers. In the two-unit tile every latch lies
within 24 um of its leaf.

Fix: a latch more than 30 um from the leaf of its chain's last flop now
takes the flops of the chain's nearest leaf as the chain's end
(``flow/common/scan.tcl``). The two-unit tile triggers none of it, and its
final DEF and GDS kept the SHA-256 digests of release 1.3.

2 Run r23: the exit paths
=========================

With the chains ended near their latches, the flow's worst setup path rose
to +8.0 ps (the scan output of chain 1). The path of the two-unit tile's
release 1.3 report, ``chain_out_stop`` to ``u_chain_stage.skid_valid``,
which there spends 190.3 of its 277.6 ps in five hold buffers, has no hold
buffer on its setup path in the three-unit tile (+69.5 ps) and one on its
hold path (+27.3 ps at FF). The exit paths of the ring showed the same
kind of waste instead. ``ring_out_data[7]`` was followed through the
stages of run r23, with the flow's extraction at each.

===============  ================  =================
Stage            Hold slack at FF  Setup slack at SS
===============  ================  =================
Tree             10.6 ps           81.4 ps
Global route     18.5 ps           67.8 ps
ECO, final       41.3 ps           14.5 ps
===============  ================  =================

The ECO stage's hold repair reported no violation, and then padded 199
endpoints that met hold with a few ps to spare, two more buffers on this
path among them, which took 53 ps of its setup slack. That padding, on
paths that the margin already held, is the cause. The minimum-delay
budget of the exit side was met before it.

Fix: the ECO stage of ``tile_m3`` repairs hold only where it is short of
the margin (``TILE_HOLD_PADDING=exact``, ``flow/tile/eco.tcl``), with the
5 ps margin kept in the hold uncertainty. The two-unit tile keeps the
padding of its frozen layout.

3 Run r24: sign-off
===================

Run r24 took the ECO stage with no hold buffer added. The table below
compares the runs.

======================================  =========  =========  =========
Figure                                  r22        r23        r24
======================================  =========  =========  =========
Flow setup WNS at SS                    -0.8 ps    +8.0 ps    +8.0 ps
``ring_out_data[7]``, setup at SS        \-         +14.5 ps   +67.8 ps
Sign-off setup slack                    +22.3 ps   \-         +34.2 ps
Sign-off hold slack (FF)                +7.4 ps    \-         +7.3 ps
Sign-off port output setup (SS)         \-         \-         +48.6 ps
Cell area                               7,667 um2  \-         7,642 um2
======================================  =========  =========  =========

Sign-off of r24 passed 28 checks, and failed only ``record``, because
``runs/signoff.csv`` had no row for ``tile_m3`` yet. Its worst paths are
inside the tile: setup from ``u_soft_mapper.u_dimension.a[6]`` to
``square_high[16]`` at SS, and hold on a scan hop of MAC unit 2
(``op_a[15]`` to the scan input of ``op_a[17]``) at FF. Three mutants
survived the mutant check, which the specification, section 11.3, takes
up. The routed tile holds 56.7 % of its core, within the band of the
floorplan check.
