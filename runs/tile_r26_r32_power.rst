..  ==========================================================================
..  tile_r26_r32_power.rst  Power recovery of the tile, runs r26 to r32
..  ==========================================================================

=================================================
Runs r26 to r32: power recovery of both tiles
=================================================

The runs below were made with ``make tile`` and ``make VARIANT=m3 tile``
from RTL to the timing views (about two minutes each), and their power was
read with ``signoff run --only power``: typical corner, the ``stream`` and
``stream_m3`` workloads, activity from the gate-level run of the locked
testbench, as in release 2.0.

1 Where the power went
======================

``scripts/power_breakdown.py`` sums sign-off's per-instance table of the
release 2.0 layouts by part. The three largest shares of the two-unit tile
were the clock tree (2.83 mW, 19.5 %), the flops of the two MAC units
(2.28 mW, 15.7 %) and their logic (2.06 mW, 14.2 %), and the largest single
unit was the chain stage's flops (1.61 mW, 11.1 %). The register groups
showed the cause:

::

  register group                  flops  uW/flop  clock
  u_ring_stage.entry_data           256    1.756  ungated
  u_chain_stage.entry_data          256    1.637  u_entry_gate, 100% of edges
  u_ring_stage.ring_out_data        256    1.528  ungated
  u_chain_stage.addend              240    1.613  u_entry_gate, 100% of edges
  u_chain_stage.exit_data           256    1.504  u_exit_gate, 100% of edges
  u_chain_stage.skid_data           256    1.490  u_skid_gate, 100% of edges
  g_mac[i].u_mac.g_entry[i]         992    0.85   gates open on every Gram step

Flops that take a clock edge in every cycle cost 0.9 to 1.0 uW for the edge
alone, and those behind a closed gate about 0.15 uW. The ring carries a word
in 32 % of the cycles of the workload and the chain in 39 %, but their data
registers loaded in every cycle. The accumulators of a MAC unit rotated as
a ring on every Gram and weighting step, so every entry took the clock. The
3,581 hold buffers (0.56 mW) sat mostly on the ring and chain ports: 1,804
on the entry paths and about 1,150 on the exit paths. Leakage was 0.04 mW,
0.3 % of the total, so no Vt swap or downsizing was made for power. No
operand isolation was added either: with the entry registers gated, the
inputs of the chain adders and residual subtractors hold between words,
and the MAC units' operand registers already load only on an issue.

2 Runs
======

=====  =============================================  ========  =========  =======  =======
Run    Change                                         tile mW   tile_m3    Hold     Flow
                                                                mW         buffers  setup
=====  =============================================  ========  =========  =======  =======
r25    release 2.0 layouts (sign-off)                 14.515    17.273     3,581 /  +24.0 /
                                                                           3,104    +34.6
r26    ring and chain data registers load only with   12.352    15.537     3,382 /  +20.3 /
       a word                                                              2,372    +3.0
r27    and the skid register only on a stop, one MAC  11.250    14.768     3,322 /  +9.5 /
       accumulator clocked per operation                                   3,458    +0.1
r28    no hold repair on global-route estimates,      \-        \-         \- /     \- /
       exact padding (three units only)                                    2,320    +4.8
r29    r28 for both designs, the tile's aspect        11.254    14.624     2,108 /  +12.4 /
       derived from the node's 1.2 : 1                                     2,320    +4.8
r30    the routed tree evened out again               \-        \-         \-       \-
=====  =============================================  ========  =========  =======  =======

The flow's setup figure is its own final report at SS. Run r26 was made in
the working tree and never committed on its own.

Run r26 gated the ring and chain data registers with their valid bits
(specification, section 6.7). The ring and chain gates then passed 44 %
and 53 % of the edges in the three-unit workload. Run r27 added the skid
register's stop condition and replaced the rotating accumulators by a head
pointer, which clocks one entry per operation. The shift-register hops of
the accumulators then needed no hold buffers, but the gated entry registers
of the links came 18 ps late at FF and needed more.

In run r27 the global-route stage of the three-unit tile added 1,631 hold
buffers. Its estimate read hold at -5.5 ps where the placement estimate had
read +4.7 ps on the same netlist, and the routed tile then had a median of
28 ps of hold slack on its entry paths. Run r28 dropped that repair and
repaired on extracted wires only what misses the margin, which the
three-unit tile already did. Run r29 took both into the one flow of both
designs, and with them the tile aspect, now derived (floorplan, section
11.1).

Run r30 ran ``repair_clock_tree -max_skew 15`` on the routed three-unit
tile before the ECO's repair. Its round made the skew 43.0 ps from 40.1 ps
and was undone, so the step was dropped.

3 Skew and the link budgets
===========================

The project's skew check over every register, on sign-off's extraction of
run r29, reads 46.2 ps at SS and 26.0 ps at FF for the two-unit tile,
against 47.7 ps in release 2.0. The tree builder leaves 12 ps, and
legalization, repair and routing add about 30 ps at SS (CTS-0912 forecasts
28.6 ps). The plan's 20 ps is not met; its limit is the spread that
routing adds to a tree built on placement estimates, and the routed tree's
own repair (run r30) found no better one.

The link budgets were derived again on the tree of run r29 at the fast
corner. Without padding every entry path misses its 20 ps by 3 to 43 ps
(median 32 ps, three units 28 ps) and most exit paths miss their 50 ps by
up to 15 ps (median 7 and 10 ps), so both sides pad and another split would
only move padding between them. The split of 20 and 50 ps stays
(``constraints/tile_func.sdc``).
