..  ==========================================================================
..  tile_r08_budget.rst  Tile port budget and the first whole sign-off
..  ==========================================================================

=====================================================
Runs r08 and r09: tile port budget and first sign-off
=====================================================

Runs r04 to r07 left the routed tile 113 ps short on its ring and chain
inputs and 51 ps short on its outputs at the slow corner, while every
register-to-register path met. The budget of 150 ps between a pin and its
boundary register could not hold with the 35 ps minimum delay that the same
paths need at the fast corner: with 5% derates on the tile's clock tree the
hold padding comes to about 45 ps at the fast corner, and the same buffers
take about 100 ps at the slow one. The chain_out_stop path to the exit clock
gate failed for the same reason, because the gate is clocked about 130 ps
before the registers that it drives.

The wire between two facing tiles crosses a 10 um channel, and the longest
tile-to-tile wire, at a turn, is about 130 um. Run r08 therefore gave each
tile 300 ps on each side and the wire 400 ps. The minimum delay stays at
35 ps. The outline was also sized for the 13% that the tree and repair had
added in run r06.

===================================  =============  =============  =============
Routed tile, slow corner             Run r06        Run r08        Run r09
===================================  =============  =============  =============
Worst setup slack (ps)               -112.6         -5.2           +1.3
Total negative slack (ns)            -66.1          -0.005         0
Worst hold slack, fast corner (ps)   +1.8           +4.6           +1.9
Core (um)                            110.7 x 108    112.3 x 109.6  112.3 x 109.6
===================================  =============  =============  =============

The first whole sign-off run, on run r08, passed 24 checks and failed three:

::

  FAIL  structure    5 of 6 items passed
        fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.004138 ns (at least 0), chain_in_data[12] to u_chain_stage.entry_data[12]$_DFF_P_/D; 4 of 22396 endpoints miss
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for tile: run once with --record, and commit it

The lockup latches are now listed with their reason, and the ECO of run r09
repairs setup with 10 ps of margin and hold without giving up setup. The
utilization after the tree and repair is 59.3% against the planned 58%.
