..  ==========================================================================
..  floorplan.rst  Node floorplan, grid and clock plan
..  ==========================================================================

===============================
Stilbite-DET node: floorplan
===============================

1 Design
========

The node is a rectangle of 507.060 x 412.830 um. Sixteen hardened tiles
fill its east part as a 4 x 4 serpentine, and the top strip on its west
side holds the ten SRAMs and the top logic. Every signal port lies on the
west edge. The ring and the chain enter tile 0 at the south-west corner of
the array, run east along row 1, west along row 2, east along row 3 and
west along row 4, and leave tile 15 at the north-west corner. Row 1 is the
southern row.

The scripts in ``flow/node`` find the tiles, the SRAMs and the ports by
name and master, and derive every size from the abstracts and a few named
parameters. The sizes below were computed from an abstract of the planned
tile size (96.012 x 93.150 um) and the ASAP7 SRAM abstracts. They are
estimates until the tile flow delivers its own abstract, and the scripts
then derive them again.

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
``node_logic_area``        3,300 um2   top logic after tree and repair
=========================  ==========  =========================================

The derived sizes are listed below. Heights are rounded up to whole rows
of 0.270 um and widths to whole sites of 0.054 um.

=====================  ===========================================  ============
Size                   Derivation                                   Value
=====================  ===========================================  ============
Array width            4 x 96.012 + 3 x 10                          414.048 um
Array height           4 x 93.150 + 3 x 10                          402.600 um
Die height             402.600 + 2 x 5, rounded to rows             412.830 um
SRAM area              7 x 16.72 x 84 + 3 x 16.72 x 42              11,938 um2
Strip width            (11,938 + 3,300) / (0.52 x 412.830)          71.010 um
Die width              71.010 + 10 + 414.048 + 12, rounded          507.060 um
Width to height                                                     1.228
Strip utilization      (11,938 + 3,300) / (71.010 x 412.830)        52.0 %
=====================  ===========================================  ============

The height is set by the array. The strip width is the only free size,
and it is chosen for the 52 % target, because the channels and margins
are routing space and are not counted.

Note that the ratio depends on the tile's own shape. The first placed tile
of the tile flow is 122.796 x 119.340 um, and the same derivation then
gives a node of 599.832 x 517.590 um (1.159) with a strip of 56.646 um.
A tile of the same area at about 1.08 : 1 (126 x 116.5 um) brings the node
back to 1.21.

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
The placed channels are 9.954 to 9.972 um wide. The west gap is 9.966 um
and the east margin 12.108 um.

The east turns (tile 3 to 4 and tile 11 to 12) run in the east margin,
and the west turn (tile 7 to 8) runs in the gap. Each turn carries 515
wires up past one channel. M3, M5 and M7 offer about 58 free vertical
tracks in each um of margin outside the supply straps, and global routing
fills about 75 % of them, so a turn needs 11.8 um. The east margin is
therefore 12 um. With 10 um, global routing of the placed node overflowed
by 4,962 tracks on 2,006 edges in the east margin, and with 12 um by none
there. The west turn also uses M5 and M7 over the channel and sample
column and fits in the 10 um gap.

4 Top strip
===========

The strip holds two SRAM columns with the top logic between them, as
listed in the next table.

=========================  ================================  ===========  =================
Column                     Macros, south to north            Orientation  Place
=========================  ================================  ===========  =================
Priors                     ``*prior*`` 0 to 3 (256x128)      MY           west core edge,
                                                                          y 38.61 to 374.61
Channel and samples        ``*chan*`` 0 to 2 (256x128),      R0           against the gap,
                           ``*sample*`` 0 to 2 (256x64)                   y 17.55 to 395.55
=========================  ================================  ===========  =================

Both columns are centred on the height of the strip and their macros
abut. The SRAM pins are all on one edge of the macro, so both columns
face the logic between them, which is 37.03 um wide. The chain input FIFO
and the ring injector are meant for the southern end next to tile 0, and
the chain output register and the ring return for the northern end next
to tile 15. The port wires reach the logic on M6 and M7 over the priors
column, whose macros block M1 to M4 only.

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
leaves 5,594 free tracks. The ports are spread evenly over these tracks
in the order of the chain spine, at a mean pitch of 0.491 um. The groups
and their spans are given in the next table.

=============  =====  ===================================================  ==================
Group          Pins   Ports                                                y (um)
=============  =====  ===================================================  ==================
Chain in       260    ``chain_in_valid``, ``chain_in_data[0..255]``,       5.0 to 133.5
                      ``chain_in_credit``, ``chain_in_sender_up``,
                      ``chain_in_receiver_up``
Fabric         2      ``fabric_clk``, ``fabric_rst_n``                     133.8 to 134.3
Load           131    ``load_tvalid``, ``load_tready``,                    134.7 to 198.0
                      ``load_tdata[0..127]``, ``load_tlast``
Core           2      ``core_clk``, ``core_rst_n``                         198.4 to 198.8
Priors         131    ``prior_tvalid``, ``prior_tready``,                  199.2 to 262.1
                      ``prior_tdata[0..127]``, ``prior_tlast``
Test, status   35     ``scan_en``, ``test_mode``, ``scan_in[0..15]``,      262.5 to 279.0
                      ``scan_out[0..15]``, ``status_error``
Chain out      260    ``chain_out_valid``, ``chain_out_data[0..255]``,     279.4 to 407.8
                      ``chain_out_credit``, ``chain_out_sender_up``,
                      ``chain_out_receiver_up``
=============  =====  ===================================================  ==================

``scripts/pin_order.py`` writes ``build/node/pin_order.txt`` from the
placed DEF, with each port's direction, layer and height. That file is
handed over with the node.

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
limit up to about 50 mW a tile. These are estimates, because the tile
power is assumed and the bumps are not known.

8 Clock
=======

``core_clk`` reaches the 16 tile clock pins through a tree of 15 buffers
(``BUFx12f``) that ``flow/node/htree.tcl`` places before the tree builder
runs. Each tile has its clock pin at the centre of its south edge, so the
pins form a regular grid whose points halfway between two pin rows fall
inside tiles. The tree therefore pairs rows 1 and 3 and rows 2 and 4, and
offsets the root and the two branches along the channels, so that every
path from the root to a tile pin has the same Manhattan length. All
buffers sit in the horizontal channels and the south margin. The levels
are listed in the next table, for a row pitch q of 103.104 um and a
column pitch p of 105.984 um.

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

Every path from the root to a tile pin is 522.3 um long. The figures in
the next table were estimated after placement with the synthesized top,
before routing.

==========================================  ===========  ===========
Figure                                      Slow corner  Fast corner
==========================================  ===========  ===========
Arrival at the tile pins from the port      582 ps       423 ps
Spread of the 16 arrivals (limit 15 ps)     9.3 ps       8.4 ps
Clock path of the turns not shared          357 ps       266 ps
==========================================  ===========  ===========

Most of the spread comes from the root, whose wire to one branch runs
half horizontal and half vertical and to the other only horizontal. If
the routed layers differ more than estimated, the root can be moved along
its channel to even the two branches.

Neighbours in a row share the tree down to a leaf or a trunk. The three
turns (tiles 3 and 4, 7 and 8, 11 and 12) split at the root. Their 266 ps
of unshared clock path at the fast corner stays within the 300 ps on which
the 70 ps hold allowance between tiles is based.

The entry buffer also drives the top branch, on which the tree builder
places the tree of the top registers and SRAMs. That branch must reach the
top registers at the mean arrival at the tile registers, which is the
tree's own latency plus the tile's internal latency. The delay is added at
the top branch once the tile's timing views exist. ``fabric_clk`` gets a
tree of its own in the strip.

9 Checks
========

``scripts/check_floorplan_node.py`` holds a placed node DEF to the targets
in the next table and exits with 1 if one is missed.

==============  ==============================================================  ==================
Item            Rule                                                            Placed result
==============  ==============================================================  ==================
outline         width to height from 1.15 to 1.25                               1.228
utilization     SRAMs and cells over the strip, 52 % within 3 points            50.9 %
macros          16 tiles in serpentine, MY in rows 2 and 4, priors MY on the    pass
                west edge, channel and sample column R0 against the gap
channels        every channel between tiles at most 10 um                       9.954 to 9.972 um
pins            every signal port on the west edge, in the order of section 6   pass
layers          signal pins and wires on M7 or below, supply pins on M9         pass
==============  ==============================================================  ==================

The results above are those of the synthesized top (14,459 cells and 7,213
registers before the scan swap) on the planned tile abstract. The scan
flops and the clock tree add about 600 um2, which brings the strip to about
53 %.

What was run: floorplan, macro and pin placement, the grid with
``check_power_grid`` on both nets, the static drop estimate of section 7,
global and detailed placement, global routing, and the clock tree of
section 8. Global routing left 17 edges one track over their adjusted
capacity, all in the strip. Detailed routing, the tile's own abstract and
timing views, the scan swap of the top and the sign-off checks were not
run.
