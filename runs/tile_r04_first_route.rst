..  ==========================================================================
..  tile_r04_first_route.rst  First routed tile and its port budgets
..  ==========================================================================

===========================================
Run r04: first routed tile and port budgets
===========================================

Run r04 took the tile from the placed database through the clock tree,
routing, the ECO stage, the GDS and the views. The pin shapes were first
moved inside the die, half a pin length from the edge, so that the abstract
of the tile abuts its neighbours without overlap. West and east pins still
share their y positions.

1 Flow faults met
=================

Two faults stopped the first attempts before any figure was read.

* Fill stopped in the route stage because only RVT fillers were offered,
  and a row next to SLVT cells takes fill of its own implant. Filler and
  decap cells of all three flavours are now offered.
* The first GDS lost its signal vias, with only a warning for each via.
  The build folder is a link, and the LEF paths, counted from the DEF's
  folder through the link, missed the platform. The merge now counts them
  from the real folder.

2 Results
=========

Routing converged without trouble. Global routing used 23% of the M2 to M6
capacity with no overflow, and the detailed route ended with no violation.
The table below gives the figures of each stage in the flow's own timing
and, for the final layout, in the sign-off run.

============================  =========  =========  =========  =========
Figure                        Placed     Tree       Routed     Final
============================  =========  =========  =========  =========
Cells (no fill or taps)       33,840     37,517     38,800     39,362
Utilization                   55%        58%        59%        59%
WNS, slow (ps)                -6.8       -148.4     -114.6     -114.7
Hold WNS, fast (ps)           not fixed  0.8        -4.2       0.2
Global route overflow                               0
Router violations                                   0          0
============================  =========  =========  =========  =========

The sign-off run (slack, clocks, electrical, sdc, constrained, exceptions)
failed only on slack. Clocks passed with 16.8 ps of skew, a clock pin slew
of 25.7 ps at the typical corner and 8.4 ps of port skew. The mean clock
arrival is 204 ps at the slow corner and 128 ps at the fast one.

::

  fail setup/func/SS: -0.11139 ns, ring_in_data[2] to u_ring_stage.entry_data[2]
       518 of 22396 endpoints miss
  fail output_setup/func/SS: -0.047888 ns, exit_data[17]/QN to chain_out_data[17]
       380 of 519 endpoints miss
  fail setup/func/TT: -0.045179 ns, chain_out_stop to u_chain_stage.u_exit_gate.u_icg/ENA
  fail hold/func/FF: -0.000717 ns, chain_in_data[191] to entry_data[191], 14 endpoints
  fail output_setup/shift/SS: -0.13142 ns, scan_lockup_1/Q to scan_out[1]

Register-to-register paths meet setup (-0.5 ps at worst in the flow's
timing) and hold. Every setup miss is on a port path.

3 Diagnosis
===========

The ring and chain inputs cannot meet both of their budgets. The outside
delays give 150 ps inside the tile at the slow corner, from which the 30 ps
of setup uncertainty, about 17 ps of flop setup and the 5% derate on both
clock arrivals (about 20 ps at a latency of 200 ps) are taken. The -25 ps
minimum outside delay asks for 35 ps inside at the fast corner, to which
the hold uncertainty, the flop's hold time and the derates (about 13 ps)
add. The input then needs about 68 ps of delay at the fast corner, which is
about 150 ps at the slow one, since a buffer's delay at SS with the late
derate is 2.2 to 2.5 times that at FF with the early one. Hold repair pads
each entry register's input with four or five buffers, and setup misses by
about 110 ps. The flow keeps hold, because the node is timed flat and its
wires between facing tiles are far shorter than the 850 ps outside budget.

The outputs sit on the same edge. Exit register, inverter and port buffer
take about 110 ps at the slow corner and 46 ps at the fast one, and the
fast corner asks for about 48 ps. Where hold repair added a buffer in front
of the port, the port is driven by a BUFx2 at 60 ps, and setup misses by up
to 48 ps.

The clock gate of the chain exit registers is enabled from ``chain_out_stop``
through the input buffer and one NAND2. The gate sits about 130 ps earlier
in the tree than the registers, and its setup is 56 ps at the slow corner,
so this path misses by about 150 ps in the flow and 45 ps at the typical
corner in sign-off. Only a change of the RTL (a registered stop) or of the
budget can close it.

The scan outputs in shift mode leave through lockup latches that open on
the falling edge, but the constraints gave the whole half cycle to the
outside, so nothing was left for the latch and the port buffer.

4 Changes for the next run
==========================

* The shift-mode budget of the scan ports now leaves 1 ns from the latch
  to the pin, with 0.5 ns of wire and 3.5 ns after the next tile's pin.
* The ECO stage repairs hold against 5 ps more hold uncertainty, because
  ends that miss setup got no hold margin and sign-off read 0.7 ps of
  hold miss on 14 chain inputs.

Tree settings (buffer lists, cluster sizes, buffer distance, gate copies)
were tried at the tree stage alone. None lowered the latency of 214 to
227 ps at the slow corner, so they were left at the builder's choice.
