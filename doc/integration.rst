..  ==========================================================================
..  integration.rst  Node datasheet for chip integration
..  ==========================================================================

=====================================
Stilbite-DET node: integration notes
=====================================

1 Design
========

The node (``stilbite_node``) is an ASAP7 hard macro of 570.078 x 487.350 um
that runs at 1.0 GHz on ``core_clk`` and 500 MHz on ``fabric_clk``. All 821
signal pins lie on M6 at its west edge, and its supplies are the M9 straps of
its own mesh. The ports, protocols and resets are specified in the interface
document, and the rules of the chain in the functional specification. This
document gives what the chip needs to place, supply, clock and time the node.

The figures below are read from the build tree, and each table names the file
and the flow stage that it comes from. They describe the routed node in
``build/node`` and the tile in ``build/tile``. That layout was made from the
RTL before the link-abort logic of the specification's section 8.8, which
adds a few registers to the top and no port. A figure marked
``[final layout]`` is left open until the layout of the current RTL is
routed.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline and the pin edge are listed below (``build/node/final.def``,
node final stage, and ``build/handoff/node/stilbite_node.lef``).

===========================  =====================================
Item                         Value
===========================  =====================================
Outline                      570.078 x 487.350 um, 1.17 : 1
Signal pins                  821, west edge, M6
Pin shape                    0.500 x 0.032 um, at the die edge
Pin pitch                    0.448 um or more, 0.582 um mean
Supply pins                  VDD and VSS on M9 (section 6)
Obstruction                  M1 to M9 over the whole outline
===========================  =====================================

The chip cannot route over the node on any layer, and it reaches every signal
pin on M6 from the west. The node has no halo of its own. Its core stops
0.54 um inside the die, so the chip's cells and wires may abut the outline.

2.2 Spine columns
-----------------

The nodes face the chain spine in two columns of eight. In the column east of
the spine the node is placed in orientation N, so its west edge faces the
spine. In the column west of the spine it is placed in FN (mirrored about its
vertical axis), which turns the pin edge towards the spine and keeps every
pin at the same height. Both columns therefore present the pins in the same
order from south to north, and a node of each column can take the same spine
track for a given pin. A column of eight nodes is 3,898.8 um high when the
nodes abut.

2.3 Pin order
-------------

The interfaces follow the spine's order from south to north: chain in, load,
priors and chain out. The clock and reset of each domain sit next to its
interfaces, and the test and status pins between priors and chain out. The
groups are listed below (``build/handoff/node/stilbite_node_pins.txt``,
written from the final DEF).

=============  =====  =====================================================  ==================
Group          Pins   Ports                                                  y (um)
=============  =====  =====================================================  ==================
Chain in       260    ``chain_in_valid``, ``chain_in_data[255:0]``,          5.0 to 158.2
                      ``chain_in_credit``, ``chain_in_sender_up``,
                      ``chain_in_receiver_up``
Fabric         2      ``fabric_clk``, ``fabric_rst_n``                       158.7 to 159.2
Load           131    ``load_tvalid``, ``load_tready``,                      159.8 to 233.9
                      ``load_tdata[127:0]``, ``load_tlast``
Core           2      ``core_clk``, ``core_rst_n``                           234.4 to 235.0
Priors         131    ``prior_tvalid``, ``prior_tready``,                    235.5 to 308.5
                      ``prior_tdata[127:0]``, ``prior_tlast``
Test, status   35     ``scan_en``, ``test_mode``, ``scan_in[15:0]``,         309.5 to 328.5
                      ``scan_out[15:0]``, ``status_error``
Chain out      260    ``chain_out_valid``, ``chain_out_data[255:0]``,        329.0 to 482.3
                      ``chain_out_credit``, ``chain_out_sender_up``,
                      ``chain_out_receiver_up``
=============  =====  =====================================================  ==================

The pin-order file lists every pin with its direction, layer and the height
of its centre above the south edge.

3 Timing
========

3.1 Port budgets
----------------

Each budget is the delay outside the node, counted from the mean clock
arrival at the node's registers of that clock (the reference register of the
constraints). The minimum outside delay is 0 for every port. The node's
constraints also carry 30 ps of setup and 10 ps of hold uncertainty, 5% OCV,
a ``BUFx2_ASAP7_75t_R`` driver on each input and 4 fF on each output. The
budgets by mode are listed below (``build/handoff/node/stilbite_node_func.sdc``
and ``..._shift.sdc``).

=========================================  ==========  ============  ============
Ports                                      Clock       ``func``      ``shift``
=========================================  ==========  ============  ============
Chain in and chain out, levels, credits    core_clk    400 ps        5,000 ps
Priors                                     core_clk    550 ps        5,000 ps
Load                                       fabric_clk  800 ps        5,000 ps
``status_error``                           core_clk    500 ps        5,000 ps
``scan_in``, ``scan_en``, ``test_mode``    core_clk    500 ps        5,000 ps
``scan_out``                               core_clk    500 ps, hold  5,000 ps from
                                                       only          the falling
                                                                     edge
``core_rst_n``, ``fabric_rst_n``           own clock   1,000 ps      held at 1
                                                       bound, no
                                                       hold
=========================================  ==========  ============  ============

Any skew between the chip's clock at its own registers and the node's
reference register comes out of these budgets. In the ``shift`` mode both
clocks run at 100 MHz from one source, and ``scan_en`` and ``test_mode`` are
high.

3.2 Clock pins
--------------

The clock-pin insertion delay to the node's registers, tiles included, is
listed below for a clock-pin transition of 0 ps (rising edge). The range
runs from the earliest to the latest register, and the mean is the arrival
that the budgets count from.

==============  ======  ===============  ======  ==================================================
Clock           Corner  Range            Mean    Source
==============  ======  ===============  ======  ==================================================
``core_clk``    SS      653 to 786 ps    756 ps  range: ``stilbite_node_slow.lib``, node views
                                                 stage; mean: ``build/signoff/node/report.json``
``core_clk``    FF      340 to 449 ps    404 ps  ``stilbite_node_fast.lib``, same report
``fabric_clk``  SS      185 to 212 ps    232 ps  ``stilbite_node_slow.lib``, same report
``fabric_clk``  FF      102 to 117 ps    125 ps  ``stilbite_node_fast.lib``, same report
==============  ======  ===============  ======  ==================================================

The mean is the sign-off run's own figure. For ``fabric_clk`` it lies 20 ps
above the range of the views, and the difference has not been traced. A
transition of 20 ps at the pin adds about 7 ps to the insertion delay at SS
(same tables), and ``core_clk`` loads the chip's driver with 4.8 fF. The skew
inside the node is allowed 100 ps across every register, tiles included. The
project's own measurement reads 136.1 ps at SS and 122.9 ps at FF on the
routed node, and the item is open (section 8).

3.3 Views and flat timing
-------------------------

The node's Liberty views time the top's paths with the tiles by their own
views. A flat analysis of the routed node with both netlists passes
register-to-register timing (setup +3.1 ps at SS, hold +6.7 ps at FF) but
misses hold on port paths by up to 42.4 ps at FF (``scripts/flat_timing.tcl``,
open in section 8). Chip timing on the views is therefore optimistic at the
ports by up to that figure until the item is closed.

4 Resets
========

Both resets are active low, asserted asynchronously and released through a
four-stage synchronizer in each clock domain. The table below gives their
minimum lengths (specification, section 9).

================  ==============  ==================================================
Reset             Minimum length  Clears
================  ==============  ==================================================
``core_rst_n``    16 ns           the load FIFO and the parser's packet state, the
                                  configuration and ready bits, the sequencer, the
                                  chain FIFO and credits, every tile and
                                  ``status_error``, and drops both link levels
``fabric_rst_n``  16 ns           the load FIFO and the parser's packet state
================  ==============  ==================================================

A fabric reset alone empties the load FIFO and the parser's packet state, and
the chain does not see it. A core reset alone drops both link levels of the
node. Each neighbour takes the fall as a link abort, and the abort passes
along the chain in both directions to its ends. Every node then abandons its
frame and restarts at block 0 after the next CONFIG packet. The rule and the
controller's part in it are given in the specification's section 8.8 (Link
aborts), and the outcome at each port in the interface document, sections 5.6
and 7.2. The node keeps ``status_error`` through an abort. The chip must
therefore hold the chain's controller to that rule whenever one node is reset
alone, and the first node's ``chain_in_receiver_up`` and the last node's
``chain_out_sender_up`` tell the controller that an abort has run.

In ``test_mode`` each synchronizer passes its reset pin straight through.

5 Scan
======

The node has full scan with 16 chains. Each chain runs from ``scan_in[i]``
through chain i mod 4 of the four tiles of array row i / 4 and then through a
share of the top's flops to ``scan_out[i]``. The chains are listed below.

==================  ==========================================================  =========================
Item                Value                                                       Source
==================  ==========================================================  =========================
Chains              16, entry ``scan_in[15:0]``, exit ``scan_out[15:0]``,       RTL
                    west edge
Tile part           4 tiles x 2,773 or 2,774 flops                              ``build/tile/place.log``
Top share           ``[final layout]`` flops, of 7,231 top flops in all, with   ``build/node/floorplan.log``
                    8 reset synchronizer stages left off
Chain length        ``[final layout]``, about 11,550 flops
Lockup latches      one in each tile at its exit, on the falling edge, and one  layout scripts
                    where a share passes from core to fabric flops
Shift               100 MHz, rising edge, both clocks from one source,          shift constraints
                    ``scan_en`` and ``test_mode`` high
``scan_out`` edge   ``[final layout]``
==================  ==========================================================  =========================

The layout in ``build/node`` splices the top's share ahead of the tiles
(451 or 452 flops), which the equivalence check fails (section 8). The chain
order above is that of the current layout scripts, and the lengths and the
edge at ``scan_out`` are set when the node is routed with them.

6 Supplies
==========

The supplies are ``VDD`` and ``VSS`` at 0.70 V nominal (0.63 V at SS). Their
pins are the M9 straps of the node's mesh, 27 for ``VDD`` and 28 for
``VSS``, each 1.6 um wide, running the height of the core on a 21.6 um pitch
for each net (``stilbite_node.lef``). The chip's grid must strap every one of
them.

The static drop is allowed 2% of the supply in each rail from the M9 pins to
the cells, shared as 1.5% in the node's top and 0.5% in the tile. The shares
and the figures of the sign-off runs are listed below.

=========  =========  ===================  ===================================
Level      Budget     Measured             Source
=========  =========  ===================  ===================================
Node top   1.5%       0.71% (4.97 mV)      ``build/signoff/node/report.json``
Tile       0.5%       0.16% (1.12 mV)      ``build/signoff/tile/report.json``
Node       2.0%       0.87% (sum)
=========  =========  ===================  ===================================

The node's figure assumes 1.5 mW for each SRAM and is an estimate (section
7.3).

7 Hand-off views
================

7.1 Views
---------

``make handoff`` copies the flow's final views into ``build/handoff/tile``
and ``build/handoff/node``, writes the few that the flow does not, and reads
every one back with ``scripts/check_views.py``. It never starts a flow stage,
and it stops with a message that names a view that is missing or older than
the database that it comes from. The views of one level are listed below.

===================================  =======================================================
File (``stilbite_node`` or           Contents
``stilbite_tile``)
===================================  =======================================================
``.gds``                             Layout, the node with 16 tile instances merged; the
                                     SRAMs are black boxes
``.lef``                             Abstract with pins, M9 supply straps and obstructions
``_slow.lib``, ``_typical.lib``,     Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_fast.lib``                        and FF (0.77 V, 0 C), each written alone
``.v``                               Gate netlist for timing, without taps and fill
``_lvs.v``                           Gate netlist with ``VDD`` and ``VSS``, decaps included
``_slow.spef``, ``_fast.spef``       Parasitics of the final routing
``_func.sdc``, ``_shift.sdc``        Constraints of each mode, written out with every budget
                                     tied to its reference register
``_pins.txt`` (node)                 West-edge pin order, south to north
===================================  =======================================================

The Liberty views are written from the functional constraints without their
driving cell, with propagated clocks and the final parasitics, so they carry
the clock-pin insertion delay and the port paths as timed. Path exceptions
with ``-through`` or ``-to`` are left out of the node's views, so those can
be tighter than the node's own timing. The platform's extraction rules hold a
single model, so the router extracts the same wires at every corner, and the
slow and fast SPEF files are equal. The corners differ in the cells only.

7.2 Checks
----------

The checks made on the views, and what they leave out, are listed below.

====================  =========================================  =============================================
View                  Checked                                    Not checked
====================  =========================================  =============================================
GDS                   DRC and LVS pass in each level's sign-off  SRAM layouts, which the kit does not have
                      run, for the file whose hash its report
                      lists; top cell and size against the LEF
LEF                   Size, pin names and pin shapes against     Antenna data, which the abstract lacks
                      the final DEF; supply pins
Liberty               Pins and directions against the LEF;       Arc values against flat timing (section 3.3)
                      corner voltage and temperature; insertion
                      delay present and ordered FF < TT < SS
Netlists              Ports against the LEF; supply ports and    LVS of ``_lvs.v``; the node's equivalence
                      every instance in ``_lvs.v``               check fails on the scan splice (section 8)
SPEF                  Design name                                Corner-specific RC
SDC                   Every object named matches the netlist     Re-timing with the written file
Pin order             Order and heights against the LEF; the     The spine's own tracks
                      four interfaces in the spine's order
====================  =========================================  =============================================

The node's sign-off verdict on the layout of the current RTL is
``[final layout]``.

7.3 Estimates
-------------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``, which
have a typical timing view only and no layout. Their delays are derated by
10% (twice the cells' OCV) at every corner. The figures that rest on that
model are estimates: the node's setup and hold slack on paths through an
SRAM, the node's power (253.7 mW, of which 243.1 mW is the SRAM model's, in
``build/signoff/node/report.json``), and the static drop, which assumes
1.5 mW for each SRAM. No port path passes an SRAM, so the arcs of the node's
Liberty views do not rest on the model.

8 Open items
============

The open items of both levels stand in ``signoff/pending``, each with its
figure. At the time of writing they are the reset bypass merged into the
node's logic (crossings), 44 tile input pins on the serpentine's turns over
the slew limit, the tile scan inputs spliced through the top's flops (rtl and
equivalence), the node's clock skew across the tiles, hold on the node's port
paths in flat timing, the utilization of the tile and of the strip, and the
record of the node's sign-off run. The list changes as items close, and the
file is the reference.
