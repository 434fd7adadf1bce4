..  ==========================================================================
..  integration.rst  Node datasheet for chip integration
..  ==========================================================================

=====================================
Stilbite-DET node: integration notes
=====================================

1 Design
========

The node (``stilbite_node``) is an ASAP7 hard macro of 578.448 x 489.510 um
that runs at 1.0 GHz on ``core_clk`` and 500 MHz on ``fabric_clk``. All 821
signal pins lie on M6 at its west edge, and its supplies are the M9 straps of
its own mesh. The ports, protocols and resets are specified in the interface
document, and the rules of the chain in the functional specification. This
document gives what the chip needs to place, supply, clock and time the node.
Release 2.0 adds a derivative with three MAC units in each tile, which is
described in section 10, and section 11 gives what release 2.1 changes.

The measured figures below describe the release layout of commit 03b61f3,
the node of run n18s with the tile of run r21s. Each table names the file
or the check that it was read from, in that run's build tree
(``build/node``, ``build/tile``), in its sign-off output
(``build/signoff/node``, ``build/signoff/tile``) or in the output of the
project's checks that followed sign-off.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline and the pin edge of run n18s are listed below
(``build/node/final.def``, node final stage, ``build/node/stilbite_node.lef``,
node views stage, and ``build/node/pin_order.txt``).

===========================  =====================================
Item                         Value
===========================  =====================================
Outline                      578.448 x 489.510 um, 1.18 : 1
Signal pins                  821, west edge, M6
Pin shape                    0.500 x 0.032 um, at the die edge
Pin pitch                    0.512 um or more, 0.585 um mean
Supply pins                  VDD and VSS on M9 (section 6)
Obstruction                  M1 to M9 over the whole outline
===========================  =====================================

The chip cannot route over the node on any layer, and it reaches every signal
pin on M6 from the west. The node has no halo of its own. Its rows begin
0.54 um inside the west, south and north edges and end 12.04 um inside the
east edge, and the chip's cells and wires may abut the outline.

2.2 Spine columns
-----------------

The nodes face the chain spine in two columns of eight. In the column east of
the spine the node is placed in orientation N, so its west edge faces the
spine. In the column west of the spine it is placed in FN (mirrored about its
vertical axis), which turns the pin edge towards the spine and keeps every
pin at the same height. Both columns therefore present the pins in the same
order from south to north, and a node of each column can take the same spine
track for a given pin. A column of eight nodes is 3,916.1 um high when the
nodes abut.

2.3 Pin order
-------------

The interfaces follow the spine's order from south to north: chain in, load,
priors and chain out. The clock and reset of each domain sit next to its
interfaces, and the test and status pins between priors and chain out. The
groups of run n18s are listed below (``build/node/pin_order.txt``, written
from the DEF of the node floorplan stage, after which the ports do not
move).

=============  =====  =====================================================  ==================
Group          Pins   Ports                                                  y (um)
=============  =====  =====================================================  ==================
Chain in       260    ``chain_in_valid``, ``chain_in_data[255:0]``,          5.0 to 158.7
                      ``chain_in_credit``, ``chain_in_sender_up``,
                      ``chain_in_receiver_up``
Fabric         2      ``fabric_clk``, ``fabric_rst_n``                       159.2 to 159.8
Load           131    ``load_tvalid``, ``load_tready``,                      160.3 to 234.7
                      ``load_tdata[127:0]``, ``load_tlast``
Core           2      ``core_clk``, ``core_rst_n``                           235.2 to 235.7
Priors         131    ``prior_tvalid``, ``prior_tready``,                    236.2 to 310.6
                      ``prior_tdata[127:0]``, ``prior_tlast``
Test, status   35     ``scan_en``, ``test_mode``, ``scan_in[15:0]``,         311.1 to 330.8
                      ``scan_out[15:0]``, ``status_error``
Chain out      260    ``chain_out_valid``, ``chain_out_data[255:0]``,        331.3 to 484.5
                      ``chain_out_credit``, ``chain_out_sender_up``,
                      ``chain_out_receiver_up``
=============  =====  =====================================================  ==================

The pin-order file lists every pin with its direction, layer and the height
of its centre above the south edge.

3 Timing
========

3.1 Port budgets
----------------

Each budget is the delay outside the node, counted from the clock arrival at
the top register nearest the mean of the top's registers of that clock (the
reference register of the constraints). The minimum outside delay is 0 for
every port. The node's constraints also carry 30 ps of setup and 10 ps of
hold uncertainty, 5% OCV, a ``BUFx2_ASAP7_75t_R`` driver on each input and
4 fF on each output. The budgets by mode are listed below
(``constraints/node_func.sdc`` and ``constraints/node_shift.sdc``).

=========================================  ==========  ============  ============
Ports                                      Clock       ``func``      ``shift``
=========================================  ==========  ============  ============
Chain in and chain out, levels, credits    core_clk    400 ps        5,000 ps
Priors                                     core_clk    550 ps        5,000 ps
Load                                       fabric_clk  800 ps        5,000 ps
``status_error``                           core_clk    500 ps        5,000 ps
``scan_in``                                core_clk    500 ps, hold  5,000 ps
                                                       only
``scan_en``, ``test_mode``                 core_clk    500 ps        held at 1
``scan_out``                               core_clk    500 ps        5,000 ps
``core_rst_n``, ``fabric_rst_n``           own clock   1,000 ps      held at 1
                                                       bound, no
                                                       hold
=========================================  ==========  ============  ============

Any skew between the chip's clock at its own registers and the node's
reference register comes out of these budgets. In the ``shift`` mode both
clocks run at 100 MHz from one source, and ``scan_en`` and ``test_mode`` are
high. The functional mode leaves the setup of ``scan_in`` to the ``shift``
mode, because each chain enters the first tile of its row straight from
the port and reaches only scan inputs there.

3.2 Clock pins
--------------

The insertion delay from each clock pin to the node's registers, tiles
included, is carried by the clock tree path arcs of the node's Liberty views
(``build/node/stilbite_node_slow.lib`` and ``_fast.lib``, node views stage
of run n18s). Their values for a clock-pin transition of 0 ps (rising edge)
are listed below, from the minimum to the maximum arc, with the pin
capacitance.

==============  ======  ===============  ========
Clock           Corner  Insertion delay  Pin load
==============  ======  ===============  ========
``core_clk``    SS      673 to 754 ps    4.5 fF
``core_clk``    FF      375 to 458 ps    4.9 fF
``fabric_clk``  SS      226 to 255 ps    7.4 fF
``fabric_clk``  FF      126 to 142 ps    7.8 fF
==============  ======  ===============  ========

A transition of 20 ps at the pin adds about 7 ps to the insertion delay at SS
and 5 ps at FF (same tables).

The arrivals on the flow's own extraction are listed below by group
(``build/node/eco_clock.rpt``, node ECO stage of run n18s). The tile
registers are estimated as the mean arrival at the tile clock pins plus the
mean register latency of the tile's views. The budgets of section 3.1 count
from the top register nearest the mean of the top registers of its clock.

======================  ======  ================  ========  ================  ========
Group                   Pins    SS range (ps)     SS mean   FF range (ps)     FF mean
======================  ======  ================  ========  ================  ========
Tile clock pins         16      449.6 to 459.7    453.3     285.6 to 295.8    289.1
Top core registers      6,188   714.6 to 764.6    734.5     393.8 to 436.0    409.9
Top fabric registers    1,059   276.9 to 288.7    283.1     146.2 to 154.1    150.2
SRAM clock pins         10      717.1 to 751.2    728.8     392.2 to 410.8    401.7
Tile registers          \-      \-                736.6     \-                443.3
======================  ======  ================  ========  ================  ========

The skew inside the node is allowed 100 ps across every register, tiles
included. The project's skew check (project checks document, section 7)
measured the figures below in the functional mode of run n18s, on
sign-off's extraction. Both clocks pass, and the ``shift`` mode reads
85.4 ps at SS and 90.7 ps at FF for ``core_clk``.

==============  =========  ========  ========  =======
Clock           Registers  SS (ps)   FF (ps)   Limit
==============  =========  ========  ========  =======
``core_clk``    183,750    85.4      90.8      100 ps
``fabric_clk``  1,063      37.5      19.1      100 ps
==============  =========  ========  ========  =======

3.3 Views and flat timing
-------------------------

The node's Liberty views time the top's paths with the tiles by their own
views. A flat analysis of the routed node with both netlists and their
parasitics (``scripts/flat_timing.tcl``) passes in both modes at both
corners in run n18s. It reads sign-off's extraction of each corner
and takes the port reference register that the node's sign-off chose
(project checks document, section 6), not one among the tile registers,
which arrive later. The worst slacks are listed below.

=========  ======  ==========  =========  ====================  ===================
Mode       Corner  Setup (ps)  Hold (ps)  Setup, register to    Hold, register to
                                          register (ps)         register (ps)
=========  ======  ==========  =========  ====================  ===================
``func``   SS      +8.8        +24.1      +33.6                 +24.1
``func``   FF      +187.8      +7.5       +223.2                +7.5
``shift``  SS      +3,976.6    +24.1      +4,064.0              +24.1
``shift``  FF      +4,389.5    +7.5       +4,389.5              +7.5
=========  ======  ==========  =========  ====================  ===================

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

The node has full scan with 16 chains. Chain i runs from ``scan_in[i]``
straight into chain i mod 4 of the first tile of array row i / 4, as the RTL
wires it, through the four tiles of that row, and then through a band of the
top's flops to ``scan_out[i]``. The band holds the ``fabric_clk`` flops
first, where it has any, then a ``DLLx1`` lockup latch on ``fabric_clk``,
and then its ``core_clk`` flops. The last of these drives the port buffer of
``scan_out[i]``. The chains of runs r21s and n18s are listed below.

==================  ==========================================================  ==========================
Item                Value                                                       Source
==================  ==========================================================  ==========================
Chains              16, entry ``scan_in[15:0]``, exit ``scan_out[15:0]``,       RTL
                    west edge
Tile part           4 tiles x 2,773 or 2,774 flops                              ``build/tile/place.log``
Top bands           452 or 453 flops, 7,239 in all, which are the 7,247 top     ``build/node/place.log``,
                    registers less 8 reset synchronizer stages                  ``build/node/synth.log``
Chain length        11,544 to 11,549 flops                                      sum of the two above
Lockup latches      one in each tile at its exit, on the falling edge, and one  ``build/node/place.log``
                    where a band passes from fabric to core flops (chains 7
                    to 10)
Shift               100 MHz, rising edge, both clocks from one source,          shift constraints
                    ``scan_en`` and ``test_mode`` high
``scan_out`` edge   rising edge of ``core_clk``                                 ``stilbite_node_slow.lib``
==================  ==========================================================  ==========================

The reset synchronizer stages that are cleared asynchronously have no scan
twin and stay off the chains. Each top flop passes the chain on from its
``QN`` output, so a chain whose band holds an odd number of flops returns its
pattern inverted. The length of each chain, in flops and so in shift cycles,
is listed below (``build/node/place.log`` and ``build/tile/place.log``, node
and tile placement stages). The lockup latches add no cycle.

=====  ==========  =====  ======  =====  =======  =======  ========
Chain  Tiles       Tile   Tile    Band   Lockup   Length   Inverted
                   chain  flops   flops  latches  (flops)
=====  ==========  =====  ======  =====  =======  =======  ========
0      00 to 03    0      11,092    452        4   11,544  no
1      00 to 03    1      11,092    452        4   11,544  no
2      00 to 03    2      11,092    453        4   11,545  yes
3      00 to 03    3      11,096    452        4   11,548  no
4      04 to 07    0      11,092    453        4   11,545  yes
5      04 to 07    1      11,092    452        4   11,544  no
6      04 to 07    2      11,092    453        4   11,545  yes
7      04 to 07    3      11,096    452        5   11,548  no
8      08 to 11    0      11,092    452        5   11,544  no
9      08 to 11    1      11,092    453        5   11,545  yes
10     08 to 11    2      11,092    452        5   11,544  no
11     08 to 11    3      11,096    453        4   11,549  yes
12     12 to 15    0      11,092    452        4   11,544  no
13     12 to 15    1      11,092    453        4   11,545  yes
14     12 to 15    2      11,092    452        4   11,544  no
15     12 to 15    3      11,096    453        4   11,549  yes
=====  ==========  =====  ======  =====  =======  =======  ========

The scan shift check (project checks document, section 3) passes on the
final netlists of runs r21s and n18s through all 16 chains. Every chain
returns its pattern after exactly the length above, inverted where the table
says so.

6 Supplies
==========

6.1 Supply pins
---------------

The supplies are ``VDD`` and ``VSS`` at 0.70 V nominal (0.63 V at SS). Their
pins are the M9 straps of the node's mesh, 27 for ``VDD`` and 27 for
``VSS``, each 1.6 um wide, running the height of the core on a 21.6 um pitch
for each net (``build/node/stilbite_node.lef``, node views stage of run
n18s). The chip's grid must strap every one of them.

6.2 Power
---------

Sign-off gives the node 283.0 mW at the typical corner (TT, 0.70 V, 25 C) in
the functional mode (run n18s3 of release 1.2, on the layout of run n18s).
The figure is the sum of the parts listed below
(``build/signoff/node/report.json`` and
``build/signoff/node/power/instances.tsv``, power check of run n18s3, and
``build/signoff/tile/report.json``, power check of run r21s3).

=========================  ============================  ======  ===========================================  =====
Part                       Power                         Corner  Activity                                     Run
=========================  ============================  ======  ===========================================  =====
Top-level cells            7.50 mW                       TT      node testbench, run ``test=workload``,       n18s3
                                                                 3,029.5 ns
16 tiles                   232.24 mW, 14.515 mW each     TT      tile testbench, run ``case=stream``,         r21s3
                                                                 1,222.5 ns
10 SRAMs, Liberty model    28.29 mW, 2.83 mW each        TT      node testbench, run ``test=workload``        n18s3
10 SRAMs, added            15.00 mW, 1.5 mW each         \-      none, a fixed figure of the node's           n18s3
                                                                 sign-off configuration
Node                       283.03 mW                                                                          n18s3
=========================  ============================  ======  ===========================================  =====

The top-level row holds every cell outside the tiles and SRAMs, its clock
tree included. Sign-off counts each tile at the figure of the tile's own
run, whose configuration names the tile testbench's stream run: six blocks
over two iterations, as in the node's workload. Until release 1.1 it took
the first run (``case=basic``, two blocks, 486.5 ns), which gave 12.85 mW a
tile and 256.3 mW for the node. Both activities come from simulations
without cell delays, and glitch power is left out. The two SRAM rows, 43.29
mW together, are estimates (section 7.3).

6.3 Static drop
---------------

The static drop is allowed 2% of the supply in each rail from the M9 pins to
the cells, shared as 1.5% in the node's top and 0.5% in the tile. Sign-off
computes it at 0.70 V from the power of section 6.2, with ideal supplies at
the pins. The node is fed at its 27 straps of each net, with each tile
drawing the 14.515 mW of run r21s3 and each SRAM 4.33 mW, and the tile is fed
at its own 26 M6 pin shapes of each net. The worst drop of each rail is
listed below (``build/signoff/node/report.json`` and
``build/signoff/tile/report.json``, ir check).

=========  =======  ================  ================  =====
Level      Budget   ``VDD``           ``VSS``           Run
=========  =======  ================  ================  =====
Node top   1.5%     0.82% (5.75 mV)   0.76% (5.29 mV)   n18s3
Tile       0.5%     0.12% (0.84 mV)   0.14% (0.97 mV)   r21s3
Node       2.0%     0.94% (sum)       0.90% (sum)
=========  =======  ================  ================  =====

The node's worst points lie at tiles ``u_tile_09`` (``VDD``) and
``u_tile_14`` (``VSS``), and the tile's at a clock buffer. Each sum adds the
worst point of both levels, which need not lie on one path, so it bounds the
drop from above. The node's figures rest on the SRAM power of section 6.2
and are estimates.

7 Hand-off views
================

7.1 Views
---------

``make handoff`` copies the flow's final views into ``build/handoff/tile``
and ``build/handoff/node``, writes the few that the flow does not, and reads
every one back with ``scripts/check_views.py``. It never starts a flow stage,
and it stops with a message that names a view that is missing or older than
the database that it comes from. The views of one level are listed below,
each file named after the cell of section 7.4.

===================================  =======================================================
File (after the cell name)           Contents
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
GDS                   DRC and LVS pass in each level's sign-off  SRAM layouts, which the kit does not have,
                      run, for the file whose hash its report    and what section 8 lists for DRC and LVS
                      lists; top cell and size against the LEF
LEF                   Size, pin names and pin shapes against     Antenna data, which the abstract lacks
                      the final DEF; supply pins
Liberty               Pins and directions against the LEF;       Arc values against flat timing (section 3.3)
                      corner voltage and temperature; insertion
                      delay present and ordered FF < TT < SS
Netlists              Ports against the LEF; supply ports and    LVS of ``_lvs.v``
                      every instance in ``_lvs.v``
SPEF                  Design name                                Corner-specific RC
SDC                   Every object named matches the netlist,    Re-timing with the written file; the bit of
                      a tile's bus pin by its bus                a tile's bus pin against the bus width
Pin order             Order and heights against the LEF; the     The spine's own tracks
                      four interfaces in the spine's order
Cell names            Every view and file names the cells of     Names in the session logs, and a renamed
                      its own configuration and no other; the    GDS against sign-off's hash (section 7.4)
                      node's tile cell in both netlists, its
                      SPEF and its GDS, placed there once for
                      each tile instance
====================  =========================================  =============================================

The node's equivalence check passes, because its chains are stitched as the
RTL wires them. The verdict of the whole sign-off run of this layout is
reported in the README.

7.3 Estimates
-------------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``, which
have a typical timing view only and no layout. Their delays are derated by
10% (twice the cells' OCV) at every corner. The figures that rest on that
model are estimates: the node's setup and hold slack on paths through an
SRAM, the SRAMs' 43.29 mW of the node's power in section 6.2 (their
Liberty power on the workload and the 1.5 mW for each that the sign-off
configuration adds), and the static drop computed at that power. No port
path passes an SRAM, so the arcs of the node's Liberty views do not rest on
the model.

7.4 Cell names
--------------

Each configuration hands off its tile and node under cell names of its own,
which are listed below. The RTL, the flow and sign-off name both
configurations ``stilbite_tile`` and ``stilbite_node``, and the three-unit
views are renamed as they are written (``scripts/rename_cells.py``). The
two-unit views keep the flow's names.

=============  =================================  ====================  ====================
Configuration  Folders in ``build/handoff``       Tile cell             Node cell
=============  =================================  ====================  ====================
Two units      ``tile``, ``node``                 ``stilbite_tile``     ``stilbite_node``
Three units    ``tile_m3``, ``node_m3``           ``stilbite_tile_m3``  ``stilbite_node_m3``
=============  =================================  ====================  ====================

The name is carried by every view in the places listed below. Instance, net
and pin names are those of the flow in both configurations, so the node's
tiles are ``u_tile_00`` to ``u_tile_15`` in either.

=========  ==========================================================================
View       Places of the cell name
=========  ==========================================================================
GDS        Top cell, and in the node the tile cell, defined once and placed 16 times
LEF        ``MACRO``, ``FOREIGN`` and ``END``
Liberty    Cell, and the library name before the corner (``stilbite_tile_m3_slow``)
Netlists   Module, and in the node the cell of the 16 tile instances
SPEF       ``*DESIGN``, and in the node the cell of every tile pin (``*D``)
SDC        ``current_design``, and in the node the tile's Liberty files named in the
           heading
Pin order  Heading
=========  ==========================================================================

The chip instantiates the node by the name of its configuration and takes
every view of that node, and of its tile where a tool descends into the
node, from the two folders of that configuration. The LEF, Liberty and
netlist views of both configurations can then stand in one library, and a
chip netlist states which node it holds. Note that the project's testbenches
and checks read the flow's netlists, which keep the flow's names.

The renamed GDS differs from the flow's final GDS in the name records
alone. Sign-off's report hashes the flow's file, so the hand-off file of a
three-unit level does not match that hash. Named back with the same script,
it gives the flow's file byte for byte, and the hash then applies.

Both node GDS files also contain the kit's standard cells and the router's
via cells, under names that the two configurations share. Not all of them
are equal in the layouts of runs n18s and n23s. The via cell
``VIA_VIA56_3_2_66_58`` has an M6 pad 0.196 um high in the two-unit node
and 0.220 um high in the three-unit node, and 15
standard cells differ in their M1 pin, M1 label and boundary shapes
(layers 19/251, 19/2 and 235/0). A chip that streams both nodes must keep
each node's own copy of these cells, for example by a prefix given at the
merge, rather than merge them by name.

8 Sign-off coverage
===================

Every applicable check of both release runs passed, but several checks
judge less than the whole design, and each says so in a note. The notes of
runs r21s and n18s are summarized below (``build/signoff/tile/report.json``
and ``build/signoff/node/report.json``). The ``--release`` runs of both
levels at commit 632d4b3 printed the same notes.

=============  ========================================  ==================================================
Check          Tile (r21s)                               Node (n18s)
=============  ========================================  ==================================================
drc            36 of the die's 144 windows of 10 um,     569 of the die's 2,842 windows, a fifth. The SRAMs
               the least sample that sign-off draws.     are taken as their LEF pins. 452,246 markers in
               28,076 markers in 12 rules that stock     16 such rules are not judged.
               blocks also break are not judged.
lvs            No LVS deck for ASAP7. The GDS's metal    As for the tile. The SRAMs are taken as their LEF
               and vias are traced to the cell pins,     pins, and the tiles are traced to their pins and
               and no device is extracted.               not checked inside.
equiv          ``scan_en`` held at 0, ``scan_out[3:0]``  ``scan_en`` and ``test_mode`` held at 0,
               not compared.                             ``scan_out[15:0]`` not compared.
rtl            As for equiv. 624 of 33,794 compare       As for equiv. Every compare point is proved, with
               points (registers of the MAC units'       the tiles and SRAMs compared at their 9,614
               products and of the soft mapper's         inputs.
               arithmetic) rest on 64 random runs of
               20,000 cycles.
slack          \-                                        The tiles are timed by their Liberty views, not
                                                         flat. Paths through an SRAM are estimates.
power, ir      Glitch power is left out. The drop is     As for the tile. The SRAM power, and so the drop,
               static, with ideal supplies.              are estimates (section 6).
crossings      The ``shift`` mode is not searched.       The ``shift`` mode is not searched. ``scan_in`` is
                                                         taken as static on its written reason. Gray
                                                         coding, pulse widths and data stability are left
                                                         to the testbench.
exceptions     \-                                        The setup false path through the last tiles'
                                                         ``scan_out`` pins (``constraints/node_func.sdc``,
                                                         line 129) is not proved by sign-off.
constrained    \-                                        ``core_rst_n`` and ``fabric_rst_n`` are bound by
                                                         ``set_max_delay`` alone, with no port budget.
=============  ========================================  ==================================================

The deck has therefore run on about a quarter of the tile and a fifth of
the node, and the rest of both layouts has not been through it. The
scan paths that equivalence leaves out are shifted by the project's scan
shift check, and the tiles' own paths are timed with the top by its flat
timing check (project checks document, sections 3 and 6).

9 Open items
============

No item is open in ``signoff/pending`` after the release 1.3 run from an
empty build tree at commit 05681f6 (tile run r21s4, node run n18s4), which
gave SIGNOFF PASS on both levels with every project check passing and
every figure of the release 1.2 run at commit 3e6c335 (runs r21s3 and
n18s3). That layout is byte-identical to the one of the release 1.0 runs
r21s and n18s, whose figures this document quotes except for the power and
the static drop of section 6. The tile is 115.56 x 112.32 um and the node 578.45 x
489.51 um. The README gives the figures of that run and the weaknesses that
stay listed, among them the tile's own skew above the plan's 20 ps.

The chip's chain controller must follow the rules of section 8.8 of the
specification as they now stand. They changed after release 1.1: the
controller treats power-up as a fall, its watch on block 0 counts from the
resend and starts again at every beat that any node accepts, its own reset
pulse belongs to the abort that it answers, and after a fabric reset of one
node alone the load source sends that node again every packet that
followed its CONFIG (design review, rows 32 to 37). A controller built to
the rules of release 1.1 can stall the chain for good when a node is reset
before it has taken block 0's priors while both of its neighbours are held
in reset.

After release 1.2 the rules changed again (rows 38 to 56), and a
controller built to the rules of release 1.2 can deliver a frame computed
with the wrong CONFIG or mixed data. The rules that changed are listed
below.

* Every reset pulse of the controller is of ``core_rst_n`` and
  ``fabric_rst_n`` of every node together and resets every load source, so
  that no presented beat outlives it.
* From the first fall that it sees until the resend the controller presents
  no CONFIG, and after power-up and after every resend it presents no CONFIG
  of a later frame until block 0 of the resent frame has left the last node.
* A resend starts with the oldest frame whose last block has not reached the
  controller.
* For a fabric reset of one node alone, the node has opened a frame only
  once it has accepted a prior beat of it since the controller last
  presented its CONFIG.
* The pulse is due for a fall before block 0 of the latest frame has left
  since that frame's CONFIG was last presented, so a second abort during a
  resend is pulsed, and for a fall after the next frame's CONFIG was
  presented since the controller's last pulse.
* The watch on block 0 stops at a fall and starts again at the resend, and
  it is held in every cycle in which a word waits at the output of the
  controller's receiver and is not taken.
* At a fall the receiver drops every word of a frame that is resent, and it
  never has more than eight credits granted and unused.

10 Node with three MAC units
============================

Release 2.0 adds a derivative whose tiles hold three MAC units (levels
``tile_m3`` and ``node_m3``, built with ``VARIANT=m3``). It keeps the ports,
the pin order, both clocks, the port budgets of section 3.1, the ten SRAMs
and the chain latency of 35 cycles, and it takes a block every 128 cycles
instead of 184. The tile is 122.202 x 115.560 um. Sign-off counts 14,284
cells in the node's top and 568,540 in all levels, buffers and ties aside
(``build/signoff/node_m3/report.json``). Only what differs from the
two-unit node is given below, and everything not listed is as in sections
1 to 9.

The figures describe the layout of commit 882ad7e, the node of sign-off run
n23s with the tile of run r25s. They were read from ``build/node_m3`` and
``build/tile_m3``, from the sign-off output in ``build/signoff/node_m3`` and
``build/signoff/tile_m3``, and from the output of the project's checks that
followed sign-off (``build/checks``). The two-unit runs of the same release,
r21s5 and n18s5, repeat the figures of the sections above.

10.1 Outline and pins
---------------------

The outline of run n23s is listed below (``build/node_m3/final.def``,
``build/node_m3/stilbite_node.lef`` and ``build/node_m3/pin_order.txt``).

===========================  =====================================
Item                         Value
===========================  =====================================
Outline                      603.342 x 502.470 um, 1.20 : 1
Die area                     303,161 um2
Signal pins                  821, west edge, M6
Pin shape                    0.500 x 0.032 um, at the die edge
Pin pitch                    0.512 um or more, 0.601 um mean
Supply pins                  VDD and VSS on M9 (section 10.4)
Obstruction                  M1 to M9 over the whole outline
===========================  =====================================

The rows keep the margins of section 2.1, beginning 0.54 um inside the
west, south and north edges and ending 12.04 um inside the east edge. The
nodes are placed in the spine columns as in section 2.2, and a column of
eight abutted nodes is 4,019.8 um high.

The pins keep the order of section 2.3, but the taller die spreads them
further apart. The spans of run n23s are listed below
(``build/node_m3/pin_order.txt``).

=============  =====  ==================
Group          Pins   y (um)
=============  =====  ==================
Chain in       260    5.0 to 162.4
Fabric         2      163.5 to 164.0
Load           131    164.5 to 240.8
Core           2      241.4 to 241.9
Priors         131    242.4 to 318.7
Test, status   35     319.3 to 338.8
Chain out      260    339.4 to 497.4
=============  =====  ==================

10.2 Clocks
-----------

The clock tree path arcs of the node's Liberty views
(``build/node_m3/stilbite_node_slow.lib`` and ``_fast.lib``, run n23s) are
listed below, read as in section 3.2 for a clock-pin transition of 0 ps.
A transition of 20 ps at the pin adds about 7 ps at SS and 5 ps at FF, as in
the two-unit node.

==============  ======  ===============  ========
Clock           Corner  Insertion delay  Pin load
==============  ======  ===============  ========
``core_clk``    SS      702 to 800 ps    4.5 fF
``core_clk``    FF      407 to 470 ps    4.9 fF
``fabric_clk``  SS      255 to 299 ps    4.7 fF
``fabric_clk``  FF      146 to 164 ps    5.2 fF
==============  ======  ===============  ========

The arrivals on the flow's own extraction are listed below by group
(``build/node_m3/eco_clock.rpt``, node ECO stage of run n23s). The tile's
own register latency is that of its views stage
(``build/tile_m3/clock_latency_slow.rpt`` and ``_fast.rpt``, run r25s). The
tile registers of the node are estimated as the mean arrival at the tile
clock pins plus the mean of that latency.

=========================  ======  ================  ========  ================  ========
Group                      Pins    SS range (ps)     SS mean   FF range (ps)     FF mean
=========================  ======  ================  ========  ================  ========
Tile clock pins            16      462.9 to 467.7    465.3     295.7 to 302.1    299.0
Top core registers         6,189   759.2 to 814.8    779.6     425.9 to 455.9    439.7
Top fabric registers       1,059   291.4 to 318.6    309.9     161.8 to 172.2    166.1
SRAM clock pins            10      760.3 to 792.4    778.3     425.6 to 456.1    438.5
Tile latency, own views    11,485  270.4 to 291.1    282.6     146.3 to 164.4    157.3
Tile registers             \-      \-                747.9     \-                456.3
=========================  ======  ================  ========  ================  ========

Sign-off's clock figures of both nodes are compared below
(``build/signoff/node/report.json`` and ``build/signoff/node_m3/report.json``,
clocks check).

=============================================  ========  ========  ========
Figure                                         n18s5     n23s      Limit
=============================================  ========  ========  ========
``core_clk`` mean port register arrival, SS    776.3 ps  804.6 ps  \-
``core_clk`` port register skew, SS            35.5 ps   29.6 ps   50 ps
``fabric_clk`` port register skew, SS          5.1 ps    9.2 ps    100 ps
Clock skew, sign-off figure                    57.0 ps   60.3 ps   \-
Clock slew, TT                                 30.3 ps   32.4 ps   60 ps
=============================================  ========  ========  ========

The skew across every register, tiles included, is allowed 100 ps as in
section 3.2. The project's skew check measured the figures below on
sign-off's extraction (``build/checks/skew_node_m3_func_ss.log`` and the
three other logs of that name by mode and corner). Every case passes with
less margin than the two-unit node, whose ``core_clk`` read 85.4 ps at SS
and 90.8 ps at FF.

==============  =========  =========  ========  ========  =======
Clock           Mode       Registers  SS (ps)   FF (ps)   Limit
==============  =========  =========  ========  ========  =======
``core_clk``    ``func``   190,023    93.4      93.8      100 ps
``core_clk``    ``shift``  190,023    93.4      93.7      100 ps
``fabric_clk``  ``func``   1,065      39.7      22.1      100 ps
``fabric_clk``  ``shift``  1,065      39.7      22.0      100 ps
==============  =========  =========  ========  ========  =======

The tile's own skew is 28.5 ps by sign-off's figure
(``build/signoff/tile_m3/report.json``), above the plan's 20 ps as in the
two-unit tile.

10.3 Timing
-----------

The worst slacks of the node's sign-off, which times the tiles by their
Liberty views, are listed below (``build/signoff/node_m3/report.json``,
slack check of run n23s). Paths through an SRAM are estimates, as in
section 7.3.

=========  ======  ==========  =========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  =========
``func``   SS      +16.6       +30.8
``func``   TT      +135.5      +16.2
``func``   FF      +199.6      +4.9
``shift``  SS      +3,960.4    +30.8
``shift``  TT      +4,265.3    +16.2
``shift``  FF      +4,390.5    +4.9
=========  ======  ==========  =========

The flat analysis of section 3.3 passes in both modes at both corners, with
sign-off's port reference registers. Its worst slacks are listed below
(``build/checks/timing_node_m3_func_ss.log`` and the three other logs of that
name by mode and corner).

=========  ======  ==========  =========  ====================  ===================
Mode       Corner  Setup (ps)  Hold (ps)  Setup, register to    Hold, register to
                                          register (ps)         register (ps)
=========  ======  ==========  =========  ====================  ===================
``func``   SS      +16.4       +23.9      +30.8                 +23.9
``func``   FF      +199.3      +4.9       +230.5                +6.2
``shift``  SS      +3,960.8    +23.9      +4,058.2              +23.9
``shift``  FF      +4,389.6    +4.9       +4,389.6              +6.2
=========  ======  ==========  =========  ====================  ===================

The worst hold at FF lies in both analyses on the input path from
``prior_tdata[108]`` to the priors' slot register, so the priors keep
4.9 ps of hold margin at the minimum outside delay of 0 in section 3.1. The
two-unit node's worst hold at FF is +7.5 ps.

10.4 Supplies and power
-----------------------

The supply pins are 28 M9 straps for ``VDD`` and 28 for ``VSS``, each
1.6 um wide on a 21.6 um pitch for each net
(``build/node_m3/stilbite_node.lef``, run n23s). The chip's grid must strap
every one of them.

Sign-off gives the node 328.31 mW at the typical corner in the functional
mode. The figure is the sum of the parts listed below
(``build/signoff/node_m3/report.json`` and
``build/signoff/node_m3/power/instances.tsv``, power check of run n23s, and
``build/signoff/tile_m3/report.json``, power check of run r25s), split as in
section 6.2.

=========================  ============================  ======  ===========================================  =====
Part                       Power                         Corner  Activity                                     Run
=========================  ============================  ======  ===========================================  =====
Top-level cells            8.63 mW                       TT      node testbench, run                          n23s
                                                                 ``test=workload,cases=m3``, 2,371.5 ns
16 tiles                   276.37 mW, 17.273 mW each     TT      tile testbench, run ``case=stream_m3``,      r25s
                                                                 900.5 ns
10 SRAMs, Liberty model    28.31 mW, 2.83 mW each        TT      node testbench, run                          n23s
                                                                 ``test=workload,cases=m3``
10 SRAMs, added            15.00 mW, 1.5 mW each         \-      none, a fixed figure of the node's           n23s
                                                                 sign-off configuration
Node                       328.31 mW                                                                          n23s
=========================  ============================  ======  ===========================================  =====

The two SRAM rows, 43.31 mW together, are estimates (section 7.3). Of the
rise of 45.3 mW over the two-unit node, 44.1 mW comes from the tiles. Glitch
power is left out as before.

The static drop keeps the budgets of section 6.3. The node is fed at its 28
straps of each net and the tile at its own 26 ``VDD`` and 27 ``VSS`` M6 pin
shapes. The worst drop of each rail is listed below
(``build/signoff/node_m3/report.json`` and
``build/signoff/tile_m3/report.json``, ir check).

=========  =======  =================  =================  =====
Level      Budget   ``VDD``            ``VSS``            Run
=========  =======  =================  =================  =====
Node top   1.5%     0.954% (6.68 mV)   0.882% (6.17 mV)   n23s
Tile       0.5%     0.122% (0.85 mV)   0.117% (0.82 mV)   r25s
Node       2.0%     1.076% (sum)       0.999% (sum)
=========  =======  =================  =================  =====

The node's worst points lie at tiles ``u_tile_13`` (``VDD``) and
``u_tile_02`` (``VSS``), and the tile's at clock buffers. The sums bound the
drop from above as in section 6.3, and the node's figures rest on the SRAM
power and are estimates.

10.5 Scan
---------

The chains are wired as in section 5, but each tile part holds 2,871 or
2,872 flops, 98 more than in the two-unit tile (the tile model written by
the scan shift check, ``build/checks/scan_shift_node_m3``). The lengths of
the node's chains were not read for this section, so the chain table of
section 5 does not apply to ``node_m3``. They must be taken from
``build/node_m3/place.log`` before test patterns are made.

10.6 Hand-off and sign-off coverage
-----------------------------------

``make handoff_m3`` writes the views of section 7.1 into
``build/handoff/tile_m3`` and ``build/handoff/node_m3``, under the cell
names ``stilbite_tile_m3`` and ``stilbite_node_m3`` of section 7.4.

The sign-off notes of runs r25s and n23s read as in section 8, except for
the sample of the DRC deck and the tile's random compare points, which are
listed below (``build/signoff/tile_m3/report.json`` and
``build/signoff/node_m3/report.json``).

=============  ========================================  ==================================================
Check          Tile (r25s)                               Node (n23s)
=============  ========================================  ==================================================
drc            36 of the die's 156 windows of 10 um.     623 of the die's 3,111 windows, a fifth. The SRAMs
               29,131 markers in 12 rules that stock     are taken as their LEF pins. 491,911 markers in
               blocks also break are not judged.         16 such rules are not judged.
rtl            As for equiv. 866 of 34,970 compare       As for equiv. Every compare point is proved, with
               points rest on 64 random runs of 20,000   the tiles and SRAMs compared at their 9,614
               cycles. The report names registers of     inputs.
               the MAC units first among them.
=============  ========================================  ==================================================

11 Release 2.1
==============

Release 2.1 recovers power in both configurations. The ports, protocols,
pin order, clocks, port budgets, SRAMs and chain latency stay as above, and
so do the tile's link budgets of section 3.1, which were derived again on the
gated tile tree. Sections 1 to 10 give the figures of the layouts of
releases 1.0 and 2.0; those of release 2.1 that differ are listed below,
from runs r35s and n34s (two units, commit ``1bab2c3``) and r35s_m3 and
n35s_m3 (three units, commit ``c1748e1``), read from each run's
``build/signoff/LEVEL/report.json`` and the project's checks after it.

================================  =========================  =========================
Figure                            Two units                  Three units
================================  =========================  =========================
Node outline                      583.686 x 487.350 um,      603.126 x 502.470 um,
                                  1.198 : 1                  1.200 : 1
Tile outline                      116.802 x 111.780 um       122.148 x 115.560 um
Power at TT, node                 232.45 mW                  286.64 mW
Power at TT, one tile             11.358 mW                  14.635 mW
Top cells and clock tree          7.44 mW                    9.17 mW
10 SRAMs (estimate)               43.29 mW                   43.31 mW
Setup and hold slack              +18.8 and +12.6 ps         +5.7 and +10.9 ps
Skew across the node, SS / FF     93.7 / 81.8 ps             96.2 / 87.6 ps
Static drop                       0.64 %                     0.82 %
================================  =========================  =========================

The power figures are sign-off's at the typical corner on the workloads of
section 6.2, whose vector files are those of release 2.0. The pins keep
their order and edge, and their heights follow from the new outline, as
``build/node/pin_order.txt`` of each run gives them.

The ring and chain data outputs of a tile now hold their last word while
their valid bit is low, where they loaded in every cycle before. The
interface leaves that value undefined, and the node reads it only with its
valid bit. The three-unit views carry their own cell names (section 7.4).

12 Release 2.2
==============

Release 2.2 recovers area in both configurations. The ports, protocols,
pin order, clocks, SRAMs and chain latency stay as above. Two tile link
budgets changed: the chain valid link gives 390 ps to ``chain_in_valid``
and 310 ps to ``chain_out_valid``, and the stop link 230 ps to
``chain_in_stop`` and 370 ps to ``chain_out_stop`` (interface, section
3.2). The figures of release 2.2 that differ are listed below, from runs
r46s, n52s, r46s_m3 and n52s_m3 of commit ``53e7be1``.

================================  =========================  =========================
Figure                            Two units                  Three units
================================  =========================  =========================
Node outline                      573.642 x 476.550 um,      593.460 x 495.990 um,
                                  1.204 : 1                  1.197 : 1
Tile outline                      114.264 x 109.080 um       119.826 x 113.940 um
Power at TT, node                 224.85 mW                  282.83 mW
Power at TT, one tile             10.945 mW                  14.462 mW
Setup and hold slack              +23.9 and -4.8 ps          +2.1 and +4.4 ps
Skew across the node, SS / FF     85.9 / 119.9 ps                   98.5 / 86.5 ps
Static drop                       0.64 %                     1.05 %
================================  =========================  =========================

The two-unit node of release 2.2 is not signed off (release history,
section 3.4), and release 2.1 stays its signed-off layout for integration
until release 2.3 (section 13). The pins keep their order and edge, and
their heights follow from the new outline, as ``build/node/pin_order.txt``
of each run gives them.

13 Release 2.3
==============

Release 2.3 changes the node as a sender on ``chain_out``. It takes no
credit in the first cycle in which its registered ``chain_out_receiver_up``
reads low, so no word follows that cycle until the downstream node grants
credits again, and the last word before a fall reaches the downstream port
register two cycles after the fall (interface, sections 5.3 and 6.2). The
ports, pin order, clocks, budgets, SRAMs, tiles and outlines are those of
release 2.2. The figures of release 2.3 that differ are listed below, from
runs n53s and n53s_m3 of commit ``743541a``.

================================  =========================  =========================
Figure                            Two units                  Three units
================================  =========================  =========================
Power at TT, node                 224.72 mW                  282.36 mW
Setup and hold slack              +22.6 and +5.4 ps          +20.7 and +6.3 ps
Skew across the node, SS / FF     89.6 / 94.4 ps             76.6 / 78.2 ps
Static drop                       0.64 %                     0.75 %
================================  =========================  =========================

Both nodes of release 2.3 are signed off, and the two-unit node of this
release replaces that of release 2.1 for integration.
