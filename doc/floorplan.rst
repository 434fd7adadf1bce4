..  ==========================================================================
..  floorplan.rst  Node floorplan, grid and clock plan
..  ==========================================================================

===============================
Stilbite-DET node: floorplan
===============================

1 Design
========

The node is a rectangle of 573.642 x 476.550 um. Sixteen hardened tiles
fill its east part as a 4 x 4 serpentine, and the top strip on its west
side holds the ten SRAMs and the top logic. Every signal port lies on the
west edge. The ring and the chain enter tile 0 at the south-west corner of
the array, run east along row 1, west along row 2, east along row 3 and
west along row 4, and leave tile 15 at the north-west corner. Row 1 is the
southern row.

The scripts in ``flow/node`` find the tiles, the SRAMs and the ports by
name and master, and derive every size from the abstracts, a few named
parameters and the top's logic area, which is measured on a routed node
(section 11.1). The outline of section 2 is that of runs r45 and n45. It
follows from the tile abstract of the tile flow (114.264 x 109.080 um) and
the ASAP7 SRAM abstracts.

2 Outline
=========

The outline follows from the tile array and the strip. The named
parameters are given in the next table.

=========================  ==========  =========================================
Parameter                  Value       Use
=========================  ==========  =========================================
``node_channel``           10.0 um     between tiles, rows and columns
``node_west_gap``          10.0 um     between strip and array, west turn
``node_east_margin``       12.0 um     east of the array, east turns
``node_edge_margin``       5.0 um      south and north of the array
``node_core_inset``        0.54 um     die edge to core edge
``node_strip_util``        0.52        utilization of the strip
``node_logic_area``        4,059 um2   top cells and taps in the routed strip
``node_sram_gap``          0.48 um     between stacked SRAMs
=========================  ==========  =========================================

The derived sizes are listed below. Heights are rounded up to whole rows
of 0.270 um and widths to whole sites of 0.054 um.

=====================  ===========================================  ============
Size                   Derivation                                   Value
=====================  ===========================================  ============
Array width            4 x 114.264 + 3 x 10                         487.056 um
Array height           4 x 109.080 + 3 x 10                         466.320 um
Die height             466.320 + 2 x 5 = 476.320, rounded to rows   476.550 um
SRAM area              7 x 16.72 x 84 + 3 x 16.72 x 42              11,938 um2
Strip width            (11,938 + 4,059) / (0.52 x 476.550)          64.584 um
                       = 64.555, rounded
Die width              64.584 + 10 + 487.056 + 12 = 573.640,        573.642 um
                       rounded
Width to height        573.642 / 476.550                            1.204
Strip utilization      (11,938 + 4,059) / (64.584 x 476.550)        52.0 %
Die area               573.642 x 476.550                            273,369 um2
Array origin           x 64.584 + 10, y (476.550 - 466.320) / 2     74.584, 5.115
=====================  ===========================================  ============

The height is set by the array. The strip width is the only free size,
and it is chosen for the 52 % target, because the channels and margins
are routing space and are not counted.

The ratio comes to 1.204, because the tile floorplan chooses the tile's
aspect, in steps of 0.005, as the one that brings this derivation nearest
1.2 : 1 (section 11.1). For the two-unit tile that is 1.050. The die lies
4,631 um2 inside its limit of 278,000 um2, and the routed strip of run n45
is 51.8 % full. The sizes agree with ``build/node/floorplan.rpt`` of the
node floorplan stage.

3 Tile array
============

The tiles are placed in ring order, as given in the next table. Mirrored
rows (MY) turn the west-edge inputs of a tile to the east, so the ring and
the chain cross every channel straight.

=====  ======================================  ===========  ===========
Row    Tiles from west to east                 Orientation  Ring flows
=====  ======================================  ===========  ===========
4      ``u_tile_15`` 14 13 12                  MY           west
3      ``u_tile_08`` 09 10 11                  R0           east
2      ``u_tile_07`` 06 05 04                  MY           west
1      ``u_tile_00`` 01 02 03                  R0           east
=====  ======================================  ===========  ===========

Facing tiles carry the same pin at the same height, because the tile
places each ``*_out`` pin on the M4 track of its ``*_in`` pin. The
script places each row at one height and moves every tile back onto the
tracks of its pin layers, so a channel can only get narrower than 10 um.
In the placed and in the routed node of the release 2.3 run (n53s,
``build/node/place.def`` and ``build/node/final.def``) every channel is
9.960 um wide, the west gap is 9.960 um and the east margin 12.162 um.

The east turns (tile 3 to 4 and tile 11 to 12) run in the east margin,
and the west turn (tile 7 to 8) runs in the gap. Each turn carries 515
wires up past one channel. M3, M5 and M7 offer about 58 free vertical
tracks in each um of margin outside the supply straps, and global routing
fills about 75 % of them, so a turn needs 11.8 um. The east margin is
therefore 12 um.

The links between tiles, the turns included, are driven by the tiles' own
link drivers and carry no buffer of the top. A buffer on a row link has
no row to stand in, and the ones that repair placed far off in the strip
overflowed global routing by 2,868 edges at the gap and the east margin.
The turns are 110 to 160 um long, and a tile output driven by ``BUFx2``
left 44 of their tile pins over the 315 ps slew limit once routed. Each
tile therefore drives its 515 ring and chain outputs with ``BUFx6f``,
about three times the drive, sized for the longest turn, and keeps it
through repair. The cost is 37 um2 of cell area in each tile.

Every ring and chain port buffer of the tile is placed beside its pin,
0.5 um inside the core, and held there through global placement. A port
buffer sits between its pin and its register, where the wire is equally
long anywhere along the line, so the placer had left some of them up to
100 um inside the tile. The link then carried that wire too, and the tile
views gave such input pins up to 19 fF. With the buffers at the pins every
link input is below 1.1 fF, and the worst turn pin came from 13 ps over
its slew limit to well inside it (runs r21 and n18 in ``runs/``).

4 Top strip
===========

The strip holds two SRAM columns with the top logic between them, as
listed in the next table (``build/node/final.def``).

=========================  ================================  ===========  =================
Column                     Macros, south to north            Orientation  Place
=========================  ================================  ===========  =================
Priors                     ``*prior*`` 0 to 3 (256x128)      MY           west core edge,
                                                                          y 76.13 to 413.57
Channel and samples        ``*chan*`` 0 to 2 (256x128),      R0           against the gap,
                           ``*sample*`` 0 to 2 (256x64)                   y 54.77 to 435.17
=========================  ================================  ===========  =================

Both columns are centred on the height of the strip. The SRAM pins are
all on one edge of the macro, so both columns face the logic between
them, which is 30.23 um wide. The router reaches an SRAM pin only from an
M4 track, so each column is moved down onto the M4 tracks of its first
macro's pins, and the macros stand 0.48 um apart (ten M4 pitches). With
the macros abutted, the wire to the top pin of each lower macro came
within M4 spacing of the obstruction of the macro above, which left eight
spacing faults after detailed routing. The port wires reach the logic on
M6 and M7 over the priors column, whose macros block M1 to M4 only.

5 Rows and taps
===============

Rows exist only where top cells belong: in the strip, in the three
horizontal channels and in the margins south and north of the array.
The gap, the east margin and the vertical channels carry the ring and the
chain and have no rows. Rows stop 2 um from every macro. Taps are placed
every 25 um and at both ends of each row, so every cell lies within the
30 um that ASAP7 allows.

6 Ports
=======

All 821 signal ports lie on M6 tracks of the west edge. A track is used
only where it keeps two pitches clear of the M6 supply straps, which
leaves 6,415 free tracks (``build/node/floorplan.log`` of run n52s). The
ports are spread evenly over these tracks in the order of the chain spine,
at a mean pitch of 0.568 um. The groups and their spans are given in the
next table.

=============  =====  ===================================================  ==================
Group          Pins   Ports                                                y (um)
=============  =====  ===================================================  ==================
Chain in       260    ``chain_in_valid``, ``chain_in_data[0..255]``,       5.0 to 154.4
                      ``chain_in_credit``, ``chain_in_sender_up``,
                      ``chain_in_receiver_up``
Fabric         2      ``fabric_clk``, ``fabric_rst_n``                     155.0 to 155.5
Load           131    ``load_tvalid``, ``load_tready``,                    155.9 to 228.7
                      ``load_tdata[0..127]``, ``load_tlast``
Core           2      ``core_clk``, ``core_rst_n``                         229.2 to 229.7
Priors         131    ``prior_tvalid``, ``prior_tready``,                  230.2 to 301.8
                      ``prior_tdata[0..127]``, ``prior_tlast``
Test, status   35     ``scan_en``, ``test_mode``, ``scan_in[0..15]``,      302.3 to 321.5
                      ``scan_out[0..15]``, ``status_error``
Chain out      260    ``chain_out_valid``, ``chain_out_data[0..255]``,     322.0 to 470.5
                      ``chain_out_credit``, ``chain_out_sender_up``,
                      ``chain_out_receiver_up``
=============  =====  ===================================================  ==================

``scripts/pin_order.py`` writes ``build/node/pin_order.txt`` from the
floorplan DEF, with each port's direction, layer and height. The spans
above are read from it, and the file is handed over with the node.

7 Power grid
============

The grid runs from the M1 and M2 rails to an M8 and M9 mesh, and the M9
straps are the supply pins. Its layers are given in the next table.

=========  ==========  =======  =======  =======  ===========================================
Layer      Direction   Width    Space    Pitch    Extent
=========  ==========  =======  =======  =======  ===========================================
M1, M2     horizontal  0.018    rails    0.540    every row
M5         vertical    0.120    0.072    5.400    core outside the tiles and the SRAMs
M5         vertical    0.120    0.072    4.320    over each SRAM, crossing its M4 rails
M6         horizontal  0.288    0.096    5.400    core outside the tiles
M7         vertical    0.544    0.416    10.800   whole core, landing on the tile M6 pins
M8         horizontal  1.600    1.600    21.600   whole core
M9         vertical    1.600    1.600    21.600   whole core, supply pins
=========  ==========  =======  =======  =======  ===========================================

Widths, spaces and pitches are in um. M7 joins the strip, the gap, the
channels and every tile to the mesh. The vias from M6 to M8 are set at a
cut pitch of 0.078 um and those from M8 to M9 at 0.114 um, because the
default via arrays break the spacing rules of V6 to V8. The core stops
0.54 um inside the die, so no lower strap reaches the edge and no supply
pin appears outside M9.

The priors column is 16.72 um wide, which is 261 M7 tracks. Two strap
pairs cross it and take about 38 tracks, so about 220 remain for the
port wires that change height over the column.

The static drop limit at the node is 1.5 % of the supply. With the grid
fed at every M9 strap, 1.5 mW in each SRAM and the top cells at their
Liberty power, the worst drop at a tile pin was 0.68 % for 25 mW in each
tile and 1.09 % for 40 mW (1.14 % on VSS). The grid therefore holds the
limit up to about 50 mW a tile. These estimates were made on the planned
tile abstract and have not been repeated on the tile's own, and the tile
power is assumed and the bumps are not known.

8 Clock
=======

Both clocks get their register trees first. The tree builder runs over
the whole of ``core_clk`` and ``fabric_clk`` while the tile and SRAM clock
pins are disconnected, so that the branches behind the 39 clock gates are
balanced against the free ones. ``flow/node/htree.tcl`` then places a
tree of 15 buffers for the 16 tile clock pins and moves the root of the
register tree behind the top branch buffer ``u_clk_top``.

Each tile has its clock pin at the centre of its south edge, so the pins
form a regular grid whose points halfway between two pin rows fall inside
tiles. The H-tree therefore pairs rows 1 and 3 and rows 2 and 4, and
offsets the root and the two branches along the channels, so that every
path from the root to a tile pin has the same Manhattan length. The pins
of mirrored rows fall on the same x as those of the others, and pins
within 5 um count as one column. The levels are listed in the next table,
for a placed row pitch q of 122.304 um and a column pitch p of
125.472 um.

=======  =======  ====================================================  ==============
Level    Count    Place                                                 Wire to next
=======  =======  ====================================================  ==============
Entry    1        strip, beside the ``core_clk`` port                   to the root
Root     1        channel above row 2, q/2 west of the array centre     1.5 q
Branch   2        channel above row 1 (rows 1, 3) and above row 2       2 q
                  (rows 2, 4), q from the centre
Trunk    4        centre crossing under each pin row                    p
Leaf     8        crossings between columns 1, 2 and columns 3, 4       p/2 + 2.5 um
=======  =======  ====================================================  ==============

Every path from the root to a tile pin is 618.8 um long
(``build/node/cts.log``). Global routing puts these long wires on upper
layers and the nets at the registers on M2 and M3, so the arrivals
estimated from the placement are off by more than 100 ps. The clock stage
therefore routes the node globally once and balances on those wires in
five steps.

* Each leaf buffer of the H-tree is sized, from ``BUFx6f`` to ``BUFx24``,
  so that its two tile pins come nearest to the mean arrival of all 16.
* A clock gate whose registers arrive more than half a tree level late is
  fed one level higher, and one that is early gets ``BUFx2`` delay cells in
  front of its clock pin.
* A delay line between ``u_clk_top`` and the register tree brings the
  mean arrival at the top's core registers to the mean arrival at the tile
  pins plus the mean latency of the tile's registers, which the tile's
  view stage reports for each corner. The line is made of ``BUFx12f``
  cells 150 um apart up and down the strip (``u_clk_delay_*``), so that it
  scales from the slow to the fast corner as the H-tree does, and ends in
  ``BUFx2`` cells for the last step (``u_clk_delay_fine_*``). A chain of
  abutted ``BUFx2`` cells was 2.5 times slower at the slow corner than at
  the fast one, against 1.6 for the tile path, and left the top's
  registers 65 to 80 ps ahead of the tiles' at the fast corner. The line
  has one buffer fewer than fits, and fine cells take the rest, so that
  the ECO stage can take fine cells out of a top that comes out late on
  extracted wires (runs n46 to n49).
* The SRAM clock pins, which were kept off the tree builder, each get a
  buffer of their own beside the nearest leaf driver of the register tree,
  fed from that driver's input. An SRAM whose pin arrives more than half a
  level after the registers is fed one level higher, and one far ahead
  gets delay cells.
* A register on a port path that arrives more than 35 ps from the mean
  moves to a leaf within 40 um whose driver is nearer the mean, because
  sign-off holds these registers within 50 ps of it. A register more than
  30 ps ahead of the mean gets delay cells in front of its clock pin.

Global routes read the H-tree up to 70 ps and the top's tree up to 50 ps
slower than the extracted layout, and not by the same amount on every
trunk, so the tile pins of run n11 spread by 29 ps once extracted. The
ECO stage (``flow/node/eco.tcl``) therefore balances the routed node once
more on extracted wires, in up to two rounds with incremental routing. The
rounds read the extraction that sign-off makes, in the open tool that
sign-off runs (``flow/node/extract.tcl``), because the router's own
extraction read each long stage of the top's clock line 6 to 11 ps faster
and the two nodes of run n24 came to 114 and 145 ps of skew at sign-off
against 87 and 61 ps in the stage. It
sizes the H-tree leaves so that their tile pins meet the mean, sets the
number of fine cells that gives the smallest skew at the worse corner and
edge, on the spans that the skew check counts (the earliest early and the
latest late arrival of either edge without derates, the tiles' registers
at the bounds that the tile's view stage reports),
and gives delay cells to any SRAM or register still more than 30 ps
ahead of the mean. The extracted arrivals after it are given in the next
table, from ``build/node/eco_clock.rpt`` of run n16.

==================  ======  =================  =================
Group               Pins    Slow (ps)          Fast (ps)
==================  ======  =================  =================
Tile pins           16      446.3 to 449.5     284.6 to 288.6
Top core registers  6,188   716.7 to 758.6     403.9 to 431.4
SRAM clock pins     10      716.5 to 752.3     406.8 to 436.8
Tile registers      mean    737.8              445.2
==================  ======  =================  =================

``fabric_clk`` has its own tree in the strip and no delay.

9 Scan
======

Every plain flop of the top is swapped for its scan twin (``SDFH``) after
the floorplan. The eight reset synchronizer stages that are cleared
asynchronously (``DFFASRHQNx1``) have no scan twin and stay off the chains.
After the first global placement the 7,239 scan flops are cut into 16
bands from south to north, one for each node chain, and each band is
stitched in two strips that the chain runs up and down.

Node chain 4r + i runs from ``scan_in[4r+i]`` straight into ``scan_in[i]``
of tile 4r, the first tile of array row r + 1, as the RTL wires it,
through the four tiles of that row, and then through its band of the
top's flops to ``scan_out[4r+i]``. The segments of a band are listed
below.

=====================  ============================================================
Segment                Content
=====================  ============================================================
Fabric flops           the band's ``fabric_clk`` flops, if any (chains 7 to 10)
Lockup latch           ``DLLx1`` on ``fabric_clk``, where fabric flops precede
Core flops             the band's ``core_clk`` flops
=====================  ============================================================

Every band holds 452 or 453 flops. The tile's scan output leaves through
its own falling-edge lockup latch, so the band's first flop needs none.
The band ends on core flops, so that ``scan_out`` takes no data from the
fabric domain.
No segment ends on the first stage of a synchronizer
(``*u_sync.stage[0]``, ``*plain_stage[0]``). The band's last flop drives
the port buffer of ``scan_out``. ``scan_en`` gets its buffer tree from
electrical repair. The layout constraints in ``constraints/node_flow.sdc``
leave it free, so that repair also fixes the hold of the shift paths.

Once the register trees are built, the flops of every segment are
reordered so that flops on one leaf net of the tree follow each other,
in the order of the leaves along the segment, and a lockup latch at the
end of a segment moves to the leaf of its new last flop. A hop between
two leaves sees the skew and the derated latency below their common
buffer and needed hold padding, where a hop on one leaf needs none. The
reorder cut the hops between leaves from 5,391 to 767 in the node and
from 8,885 to 1,170 in a tile, and the hold buffers from 14,424 (run n06)
to 4,396 in the node and from 6,203 (run r10) to 3,627 in a tile (runs n16
and r19).

10 Checks
=========

``scripts/check_floorplan_node.py`` holds a node DEF to the targets in the
next table and exits with 1 if one is missed. The results are those of
``build/node/place.def`` of the release 2.3 run (n53s).

==============  ==============================================================  ==================
Item            Rule                                                            Placed result
==============  ==============================================================  ==================
outline         width to height from 1.15 to 1.25                               1.204
utilization     SRAMs and cells over the strip, 52 % within 3 points            50.7 %
macros          16 tiles in serpentine, MY in rows 2 and 4, priors MY on the    pass
                west edge, channel and sample column R0 against the gap
channels        every channel between tiles at most 10 um                       9.960 um
pins            every signal port on the west edge, in the order of section 6   pass
layers          signal pins and wires on M7 or below, supply pins on M9         pass
==============  ==============================================================  ==================

On the routed node (``build/node/final.def``) the same script passes every
row, with the strip at 51.8 % (4,007 um2 of cells) and signal wires on M1
to M7.

``make ci-node-place`` runs synthesis, the floorplan and placement, then
``flow/node/check.tcl`` and the script above. The landing check reads the
functional constraints and fails on an unconstrained endpoint, a
constraint that matches nothing, a macro that is unplaced, outside the
core, off the manufacturing grid or overlapping another, an unconnected
supply pin or an illegal cell.

11 Node with three MAC units
============================

The node with three MAC units in each tile (levels ``tile_m3`` and
``node_m3``) is laid out by the same scripts and named parameters as the
two-unit node. Only the tile abstract, the tile's aspect and the two
measured area figures change, and every size below follows from them
(``build/tile_m3/floorplan.rpt`` and ``build/node_m3/floorplan.rpt`` of
runs r45 and n45). The outline limits of the derivative are a tile die of
at most 13,700 um2, a node die of at most 297,000 um2, a width to height
of about 1.2 (1.15 to 1.25 in the check of section 10), channels of at
most 10 um and the strip at 52 %.

11.1 Tile outline
-----------------

The tile floorplan sizes the core for the synthesized cells and their scan
twins at 58 % utilization, with a measured growth for the clock tree,
repair, hold padding and link drivers. The core area is (synthesized +
swap) x (1 + growth) / 0.58, which is then rounded to sites of 0.054 um
and an even number of rows of 0.270 um. A margin of 1.080 um surrounds the
core. The aspect is not a setting. The floorplan tries aspects from 0.950
to 1.250 in steps of 0.005, derives for each the node outline of section 2
from the trial tile, and takes the one that brings the node nearest
1.2 : 1 (design review, row 58). It gives 1.050 for the two-unit tile and
1.055 for the three-unit tile.

The growth and the strip's logic area of section 2 are measured on routed
layouts. ``scripts/area_figures.py`` reads a routed tile and node of one
configuration and writes both figures to ``flow/figures/mac2.tcl`` or
``mac3.tcl``, which the tile floorplan and the node geometry read for that
configuration. The growth is the routed cells and taps of the tile over
its synthesized cells and scan swap, less one. The logic area is the top's
cells and taps west of the east edge of the SRAM columns. The figures and
the routed results of the layout that they size are listed in the next
table.

=========================  ==================  ==================
Figure                     Two units           Three units
=========================  ==================  ==================
Measured on runs           r38, n40            r38_m3, n40_m3
Tile growth                0.1024              0.1045
Strip logic area           4,059.0 um2         4,078.9 um2
Tile utilization, r45      58.1 %              57.9 %
Strip utilization, n45     51.8 %              52.0 %
=========================  ==================  ==================

A fixed allowance leaves the difference between the planned and the real
growth to decap and fill. With the measured growth the routed tile fills
its core to the planned 58 %, which the tile's floorplan check holds
within 3 points, and the measured logic area keeps the strip at 52 %.
Release 2.1 allowed 15 % of growth (run r12) and 4,400 um2 of logic (run
n13), which left its routed tiles at 56.1 % and its dies at 13,056 and
284,459 um2 with two units and 14,115 and 303,053 um2 with three. The
figures of runs r38 and n40 were measured before the last changes to the
tile's link budgets and hold padding, which the routed results above
include.

The sizes of both tiles are derived in the next table.

=====================  ==============================  ==============  ==============
Size                   Derivation                      Two units       Three units
=====================  ==============================  ==============  ==============
Synthesized cells      netlist after synthesis         5,490.6 um2     6,050.8 um2
Scan swap              SDFH over DFFHQN                809.1 um2       837.9 um2
Planned core area      (cells + swap) x (1 + growth)   11,973.8 um2    13,118.2 um2
                       / 0.58
Aspect                 node nearest 1.2 : 1            1.050           1.055
Core width             sqrt(area x aspect), in sites   112.104 um      117.666 um
Core height            even rows of 0.270 um           106.920 um      111.780 um
                                                       (396 rows)      (414 rows)
Core area              width x height                  11,986.2 um2    13,152.7 um2
Die                    core + 2 x 1.080                114.264 x       119.826 x
                                                       109.080 um      113.940 um
Die area                                               12,463.9 um2    13,653.0 um2
Width to height                                        1.048           1.052
=====================  ==============================  ==============  ==============

Both dies lie inside their limits of 12,700 and 13,700 um2, by 236 and
47 um2. The margin of the three-unit tile is smaller than the 64.7 um2
that one more pair of rows adds to its die (2 x 0.270 x 119.826 um), so a
small rise in its synthesized area or its growth can take it over the
limit. The width to height falls a little below the aspect, because the
width is rounded to whole sites, the rows are rounded up to an even count
and the margin adds the same 2.160 um to both sides.

The tile is placed at a target density of the cells' share of the core,
rounded up to a whole point, plus one point. The cells cover 54.0 % of the two-unit core and 53.7 % of
the three-unit core at placement, and both tiles are placed at 0.55. The
cells then reach the edges and corners of the core, where the density of
0.62 used before had left the north and south bands and the corners
empty.

The 515 ring and chain pins of each side edge are set at the largest whole
number of M4 tracks (0.048 um, at least three) that spreads them over the
die height less 1.5 um at each corner. Both tiles take four tracks
(0.192 um), and the pins span 98.69 um in the middle of the edge.

11.2 Node outline
-----------------

The node takes the parameters of section 2 with the logic area of the
three-unit node, 4,078.9 um2. The channels, the gap and the margins keep
their widths, because the ports and the 515 wires of each turn are the
same. The top's RTL differs only in the template constants of the
sequencer, and the SRAMs are the same ten macros. The derived sizes are
listed below, with heights rounded up to whole rows and widths to whole
sites.

=====================  ===========================================  ============
Size                   Derivation                                   Value
=====================  ===========================================  ============
Array width            4 x 119.826 + 3 x 10                         509.304 um
Array height           4 x 113.940 + 3 x 10                         485.760 um
Die height             485.760 + 2 x 5 = 495.760, rounded to rows   495.990 um
SRAM area              7 x 16.72 x 84 + 3 x 16.72 x 42              11,938 um2
Strip width            (11,938 + 4,079) / (0.52 x 495.990)          62.154 um
                       = 62.102, rounded
Die width              62.154 + 10 + 509.304 + 12 = 593.458,        593.460 um
                       rounded
Width to height        593.460 / 495.990                            1.197
Strip utilization      (11,938 + 4,079) / (62.154 x 495.990)        52.0 %
Die area               593.460 x 495.990                            294,350 um2
Array origin           x 62.154 + 10, y (495.990 - 485.760) / 2     72.154, 5.115
=====================  ===========================================  ============

The die lies 2,650 um2 inside its limit, and the routed strip of run n45
is 52.0 % full. The taller array gives a narrower strip for nearly the
same logic area. Both ratios, 1.204 and 1.197, lie within 0.004 of
1.2 : 1, which is as near as the aspect steps of 0.005 reach for these
tiles.

11.3 Placed node
----------------

The placed three-unit node of release 2.0 (run n21,
``build/node_m3/place.def``) is kept here as the record of the pin spans.
Its outline is that of release 2.0, and ``make VARIANT=m3
node-check-floorplan`` gave the results listed below.

==================  ===================================================
Item                Placed result
==================  ===================================================
outline             603.342 x 502.470 um, ratio 1.201
utilization         50.0 % (3,779 um2 of cells in the strip)
channels            9.960 to 9.990 um
west gap            9.978 um
east margin         12.036 um
row, column pitch   q = 125.520 um, p = 132.192 um
H-tree              640.1 um from the root to every tile pin
==================  ===================================================

The H-tree length equals 1.5 q + 2 q + p + p/2 + 2.5 um, as in section 8.
The priors column stands at y 82.61 to 420.05 um and the channel and
sample column at y 61.25 to 441.65 um, and the logic between them is
28.55 um wide, against 30.23 um in the two-unit node. The turns between
rows are about 3 um longer than in the two-unit node. The routed node's
report of slew, capacitance and fanout violators
(``build/node_m3/final_drv.rpt``) is empty, so the turn pins meet their
slew limit. The static drop of section 7 is reported by the sign-off run
and given in the integration notes.

The 821 ports lie on 6,771 free M6 tracks at a mean pitch of 0.601 um, in
the order of section 6. Their spans on the west edge are given in the next
table (``build/node_m3/pin_order.txt``).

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

11.4 Comparison
---------------

The two configurations of runs r45 and n45 are compared in the next table,
from ``build/tile/floorplan.rpt``, ``build/tile_m3/floorplan.rpt`` and the
two nodes' ``floorplan.rpt``.

======================  ====================  ====================  ========
Figure                  Two units             Three units           Change
======================  ====================  ====================  ========
Synthesized cells       5,490.6 um2           6,050.8 um2           +10.2 %
Scan swap               809.1 um2             837.9 um2             +3.6 %
Tile growth             0.1024                0.1045
Tile aspect             1.050                 1.055
Tile core               112.104 x 106.920 um  117.666 x 111.780 um
Tile die                114.264 x 109.080 um  119.826 x 113.940 um
Tile die area           12,463.9 um2          13,653.0 um2          +9.5 %
Strip logic area        4,059.0 um2           4,078.9 um2           +0.5 %
Strip width             64.584 um             62.154 um             -3.8 %
Node die                573.642 x 476.550 um  593.460 x 495.990 um
Node die area           273,369 um2           294,350 um2           +7.7 %
Width to height         1.204                 1.197
======================  ====================  ====================  ========
