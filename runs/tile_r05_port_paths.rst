..  ==========================================================================
..  tile_r05_port_paths.rst  Hold margin, scan budget and output ports
..  ==========================================================================

=============================================
Runs r05 to r07: hold margin and port paths
=============================================

Runs r05 to r07 started from the routed tile of run r04, whose sign-off
missed hold by 0.7 ps on 14 chain inputs, setup on the scan outputs in
shift mode, and setup on most ring and chain ports.

1 Run r05: hold margin and scan budget
======================================

The shift-mode constraints now give the scan output 1 ns from the lockup
latch to the pin, and the ECO stage repairs hold against 5 ps more hold
uncertainty than the constraints give. Both faults are gone in sign-off:

::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        26 of 30 items passed
        fail setup/func/SS: -0.11686 ns, chain_in_data[142] to u_chain_stage.entry_data[142]
        fail output_setup/func/SS: -0.055037 ns, exit_data[30]/QN to chain_out_data[30]
             477 of 519 endpoints miss
        fail setup/func/TT: -0.04546 ns, chain_out_stop to u_chain_stage.u_exit_gate.u_icg/ENA
        fail setup/func/FF: -0.014 ns, chain_out_stop to u_chain_stage.u_exit_gate.u_icg/ENA
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed

The hold margin costs the inputs another 5 ps of setup, and the outputs
got worse. Hold repair in the routed stages had put 287 BUFx2 cells between
the port buffers and the output pins, where each drives the pin net at up to
60 ps at the slow corner.

2 Run r06: output nets kept
===========================

The nets at the output pins are now dont_touch from the tree stage on, so
that hold padding goes ahead of the port buffer. No pin is driven by a hold
buffer any more. The table below compares the output paths in the flow's
own timing of the final layout.

===============================  ============  ============
Output paths (515 ring, chain)   Run r05       Run r06
===============================  ============  ============
Worst setup slack, slow (ps)     -68.9         -59.7
Total negative slack (ns)        -22.3         -15.7
Worst hold slack, fast (ps)      4.7           2.5
===============================  ============  ============

Sign-off of run r06 confirms the gain: 485 outputs miss, but by 7.2 ns in
all against 13.0 ns in run r05.

::

  FAIL  slack        26 of 30 items passed
        fail setup/func/SS: -0.11321 ns, chain_in_data[93] to u_chain_stage.entry_data[93]
             518 of 22396 endpoints miss, all of them from ring and chain inputs
        fail output_setup/func/SS: -0.051336 ns, exit_data[128]/QN to chain_out_data[128]
             485 of 519 endpoints miss, by 7.234 ns in all
        fail setup/func/TT: -0.049467 ns, chain_out_stop to u_chain_stage.u_exit_gate.u_icg/ENA
        fail setup/func/FF: -0.016272 ns, chain_out_stop to u_chain_stage.u_exit_gate.u_icg/ENA
  PASS  placement, routing, grid, drc, lvs, electrical

Most of the remaining miss is the budget conflict of section 4. The ring
exit registers lie by their pins (mean x = 100 um on a 113 um die) and
still miss by up to 36 ps, 14 ps on average. The chain exit registers add
their placement to it. They spread from x = 20 to 110 um (mean 67 um),
drawn west by the chain additions, so the port buffer of
``chain_out_data[30]`` stands 68 um from its pin and drives 15 fF, and hold
repair chose a BUFx2 there (72 ps at the slow corner).

3 Run r07: port allowance at placement (rejected)
=================================================

Run r07 placed and repaired the ring and chain paths against 25 ps less
time than the constraints give, the share that the tree's derates and
spread take from them later. Placement reached -24.7 ps against -2.4 ps,
and every class of path was worse at the end, so the change was taken out.

=============================  ============  ============
Final layout, flow timing      Run r06       Run r07
=============================  ============  ============
Worst setup slack (ps)         -112.6        -135.4
Register to register (ps)      -2.6          -33.3
Worst output slack (ps)        -59.7         -77.1
Hold slack, fast (ps)          1.8           3.4
=============================  ============  ============

4 Open
======

The ring and chain inputs miss setup by about 117 ps in sign-off, and the
outputs by up to 55 ps, because the 35 ps of minimum delay asked at the fast
corner and the 150 ps given at the slow corner cannot both be met with the
5% derates on a clock latency of about 200 ps. Either the minimum outside
delay or the maximum one must change in the budget of the node. The clock
gate enable from ``chain_out_stop`` needs a registered stop in the RTL.
