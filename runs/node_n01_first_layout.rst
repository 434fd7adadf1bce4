..  ==========================================================================
..  node_n01_first_layout.rst  First routed layout of the node
..  ==========================================================================

=========================================
Runs n01 to n05: first layout of the node
=========================================

The node was taken from RTL to a routed and filled layout with the tile's
own abstract and timing views. The runs are listed in ``runs/runs.csv``.
This record gives the causes found on the way and the fix that each one
got. The figures of the last run are in section 6.

1 Synthesis
===========

Synthesis of the top with the tile as a black box gave 14,175 standard
cells and 7,239 registers, eight of them the asynchronously cleared
``DFFASRHQNx1`` stages of the four reset synchronizers. The SLVT share is
0.4 %. The worst path ran from ``fabric_rst_n`` to ``load_tready``
(-14.7 ps at ideal clocks), because the test-mode bypass of the reset
synchronizer is merged into the ready gate, where case analysis on
``test_mode`` does not cut it.

With the tile's timing views the worst path became the tile's
``scan_out`` to the node port (-119.8 ps). Each tile chain leaves through
a lockup latch that opens on the falling edge, so the path has half a
cycle. ``scan_out`` is read only while shifting, so the functional
constraints now hold it by ``set_false_path -setup`` and keep its hold
check.

2 Reset budget
==============

Once the tree delayed the top's registers to the mean arrival at the tile
registers, the reset inputs, whose delay counted from a reference
register, arrived 903 ps late against their bound of 1000 ps.

.. code-block:: text

      0.0  903.0 ^ input external delay
     26.7  929.7 ^ input261/Y (BUFx6f_ASAP7_75t_SL)
   1000.0 1000.0   max_delay
   -872.3          slack (VIOLATED)   core_rst_n to load_tready

Both resets are asynchronous and bounded by ``set_max_delay``, so their
input delay now counts from the clock edge. The path to ``load_tready``
then meets its bound.

3 Global routing
================

The first global route overflowed by 2,868 tracks in the west gap and at
the east end of the channels. Repair had buffered the ring and chain links
between tiles for length, and the legalizer put the buffers of the west
turn into the strip, 30 um from the gap, so every such link crossed the
channel and sample column twice on M6. The links of a row are now left to
the tiles' own drivers. The next global route had no overflow.

After routing, up to 330 of the 1,545 turn links were over the slew
limit of the tile pins (up to 475 ps on ``u_tile_08/chain_in_data[68]``
against 300 ps). Handing back only the links over the limit left 130 of
them over it, because repair stopped for too little gain once each had a
first buffer. All turn links are now handed back after detailed routing,
which takes about 20 rounds of repair, since repair also sharpens every
edge into a block. A further buffer halfway along each of the 35 links
still over the limit landed at the west end of the second channel, and
detailed routing of that change stopped with 224 spacing faults there,
so it was not kept.

Eight spacing faults on M4 remained after detailed routing, each at the
top pin of an SRAM that abutted the next one in its column. The SRAMs of
a column now stand 0.48 um apart, on the M4 tracks of their pins, and
detailed routing ends with none.

4 Clock tree
============

Built on the H-tree with the tree builder's own estimate, the registers
spread by 300 ps, because the branches behind the clock gates were built
apart from the free ones. The register trees are now built over whole
clocks before the H-tree takes the tile pins, which brought the spread to
22 ps on the placement estimate.

On global routes the same tree spread by 86 to 128 ps and the H-tree
arrived 120 ps earlier than estimated. The stage now routes once and
balances on those wires, as ``doc/floorplan.rst`` section 8 describes.
The table gives the arrivals at the slow corner on global routes.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Tile pins, spread           22.3 ps     14.9 ps
Top core registers, mean    929.4 ps    786.5 ps
Target (pins + tile tree)   784.6 ps    792.9 ps
Top core registers, spread  107.4 ps    58.5 ps
SRAM clock pins, spread     44.3 ps     48.0 ps
==========================  ==========  ==========

The mean and the H-tree meet their targets. The spread of the top's
registers came down with the gate levelling and the moves of the
registers on port paths, but the nets at the leaves still differ on
routed wires by more than the tree builder foresaw. The rest costs 14,424
hold buffers at a hold margin of 5 ps. The tile pins reach 16.5 ps of
spread at the fast corner, over the 15 ps of the plan, because the leaf
sizes are chosen at the slow corner alone.

5 Sign-off timing
=================

The first sign-off run on the routed node (with the tile's slow view also
standing for its typical one, see section 7) failed three kinds of path,
each a constraint that did not describe the scan logic.

====================================  ============  =======================================
Item                                  Worst         Cause and fix
====================================  ============  =======================================
setup/func/SS                         -568 ps       ``scan_in[7]`` into the SI pin of a
                                                    fabric flop, held to the one-cycle
                                                    bound between the clocks; now a bound
                                                    of 2,000 ps from the scan inputs
output_setup/shift/SS                 -1,028 ps     ``scan_out`` leaves the tiles' lockup
                                                    latches on the falling edge; now
                                                    timed against that edge
hold/shift/SS                         -584 ps       functional crossings into D pins,
                                                    which shifting deselects; now false
                                                    paths for hold into D pins only
====================================  ============  =======================================

A first fix of the scan inputs by ``set_false_path -setup`` removed the
bound of the crossing, which the check ``constrained`` refused, so the
scan inputs keep a longer bound instead. Four registers on port paths lay
up to 70 ps from the mean arrival against 50 ps (``clocks``,
``port_skew``), and the clock stage now moves such registers to a nearby
leaf of the tree whose arrival is closer to the mean.

6 Figures
=========

The last run (n05) on the tile abstract of 114.48 x 111.78 um gave the
figures below. Slack and slew are sign-off's, on its own extraction, with
the tile's slow view standing for its typical one.

==================================  ==================  ====================
Figure                              Placement (n04)     Route (n05)
==================================  ==================  ====================
Standard cells (no taps, fill)      20,259              39,265
Cell area                           3,876 um2           5,743 um2
Hold buffers                        none                14,424
Strip utilization                   53.3 %              not judged
Worst setup slack                   -0.0 ps (slow)      8.8 ps
Worst hold slack                    17.0 ps (slow)      3.8 ps
Global routing overflow             none                none
Router violations                   none                none
Tile pins over the slew limit       not judged          44
==================================  ==================  ====================

On global routes after the clock stage the tile clock pins spread by
14.9 ps and the top's core registers by 58.5 ps at the slow corner.
Sign-off's ``clocks`` check passed all 16 items on the routed node,
including the registers on port paths.

The routed database, its DEF and netlist, the GDS with the tile merged
and the SRAMs as black boxes, and the pictures lie in ``build/node``.

7 What is open
==============

* 44 tile pins of the turn links stay over the slew limit (worst
  ``u_tile_08/ring_in_data[237]``, 403 ps against 315 ps). A stronger
  port driver in the tile for ``ring_out_*`` and ``chain_out_*`` would
  cure them at the source and let the node leave every link to the tile.
* ``signoff/node.toml`` names no typical view of the tile, so sign-off's
  timing checks stop. They were run with a copy whose typical entry
  points at the slow view, which also made sign-off ask for the derate of
  a macro with a typical view only on the tiles.
* Sign-off's crossing check lists 1,528 crossings that have no
  ``[[crossing]]`` entry (the Gray pointers of the load FIFO and its
  storage read by the parser), and finds ``core_rst_n`` reaching SRAM
  enables and clock gate enables through the merged test-mode bypass of
  the reset synchronizers.
* Extraction reaches the router's timer only with ``-for_timing``. The
  final stage uses it, and the clock stage measures on global routes, so
  the flow itself has not measured the spreads of the routed clock.
* Scan chains were stitched but not flushed in simulation, and
  equivalence of the routed netlist was not checked.
