..  ==========================================================================
..  release_2_3_signoff.rst  Whole sign-off runs of release 2.3
..  ==========================================================================

======================================================================
Runs r47s, n53s, r47s_m3 and n53s_m3: whole sign-off of release 2.3
======================================================================

Release 2.3 mends the chain sender, which took a credit in the first cycle
in which its registered ``chain_out_receiver_up`` read low (record
``runs/node_b01_sender_credit.rst``). The tops of both nodes change, and
the tiles do not. All four levels were rebuilt from RTL to GDS by one
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
``743541a``, with an empty build tree and the locked folder beside it, on a
machine of 15 cores (122 minutes, with the landing checks running beside
it for 18 of them). The verdict lines follow.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS tile_m3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node_m3: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every own check of both designs passed, 46 in all. ``make handoff`` and
``make handoff_m3`` then built the views in the same tree and read them
back (``check_views: tile, node views agree`` and ``tile_m3, node_m3
views agree``), and ``signoff run --release`` ran on every level, with the
record compared (section 6).

Every recorded figure of both tiles equals that of runs r46s and r46s_m3
of release 2.2, whose tile RTL, constraints and layout scripts are the
same. The final DEFs of all four levels equal, byte for byte, those that
the flow of commit ``39adadc`` had built before the run (runs n53p and
n53p_m3, section 3).

1 Die, utilization and cells
============================

The nodes keep their outlines. Their cells and hold buffers are compared
with release 2.2 in the next table. Utilization is the project's own
(the strip's SRAMs, cells and taps over the strip).

=============================  ===================  ===================
Figure                         node 2.2 / 2.3       node_m3 2.2 / 2.3
=============================  ===================  ===================
Die (um2)                      273,369              294,350
Strip utilization              51.8 % / 51.8 %      52.2 % / 51.8 %
Cell area (um2)                4,168 / 4,171        4,308 / 4,176
Synthesized cells              14,223 / 14,366      14,286 / 14,278
Hold buffers                   1,588 / 1,728        2,284 / 1,934
Clock buffers (um2)            130 / 122            240 / 147
=============================  ===================  ===================

The top's hold buffers by class (``make area-report``, at FF in the
functional mode on sign-off's extraction) are listed below as buffers,
mean need and mean slack left in ps.

=======================  ==========================  ==========================
Class                    node                        node_m3
=======================  ==========================  ==========================
Scan hops                213, -2.9, 21.4             244, -1.7, 21.5
Top to tile links        6, 2.5, 32.3                1, 7.1, 31.0
Tile to top links        0                           1, -30.1, 48.3
SRAM pins                4, 19.9, 19.4               6, 38.9, 21.6
Synchronizers            0                           4, 12.5, 17.3
Ports                    1,268, 59.4, 21.2           1,405, 51.3, 21.9
Register to register     237, 8.2, 20.4              273, 8.4, 19.2
Total                    1,728                       1,934
=======================  ==========================  ==========================

The three-unit node's ECO delayed 260 early top registers at their clock
pins in two rounds, against 1,727 in release 2.2, and its clock buffer
area fell from 240 to 147 um2.

2 Power
=======

Sign-off's power at the typical corner on the workloads of release 2.0
(``test=workload`` of the node) is given below in mW. The macro class
holds the 16 tiles at their own run's power and the ten SRAMs at their
Liberty power plus the 1.5 mW each of the limits, both estimates. The
vector files are unchanged since release 2.2.

==============  =====================  =====================
Class           node 2.2 / 2.3         node_m3 2.2 / 2.3
==============  =====================  =====================
Total           224.850 / 224.719      282.834 / 282.355
Internal        30.279 / 30.178        31.211 / 30.904
Switching       3.142 / 3.117          3.935 / 3.763
Leakage         1.305 / 1.300          1.304 / 1.303
Clock           1.806 / 1.655          2.483 / 2.068
Sequential      2.088 / 2.082          2.466 / 2.460
Combinational   2.544 / 2.569          3.193 / 3.134
Macro           218.413 / 218.413      274.691 / 274.693
==============  =====================  =====================

The tiles stay at 10.945 and 14.462 mW. The goals are 240 and 295 mW for
the nodes.

3 Timing, skew and worst paths
==============================

The worst paths of each level in the functional mode follow, from the
slack check of each run.

=======  ===========  =============================================================
Level    Slack (ps)   Worst path
=======  ===========  =============================================================
tile     setup +31.4  ``chain_out_stop`` to ``u_chain_stage.exit_valid``
         hold +6.8    ``u_share_store`` entry 5 to entry 4 (scan hop)
node     setup +22.6  ``prior_tvalid`` to ``u_store.u_prior.accept_address[3]``
         hold +5.4    ``u_injector.data_header[1]`` to ``u_injector.ring_data[1]``
tile_m3  setup +38.7  ``u_soft_mapper.u_dimension.t1[1]`` to ``factor[10]``
         hold +6.9    ``ring_in_data[22]`` to ``u_ring_stage.entry_data[22]``
node_m3  setup +20.7  ``prior_tvalid`` to ``u_store.u_prior.slot[1]`` clock gate
         hold +6.3    ``u_return.far_data[234]`` to an SRAM wrapper's
                      ``read_pending`` (scan hop)
=======  ===========  =============================================================

The two-unit node's hold path of release 2.2, from ``u_reset.tile_row_n[3]``
to the reset pin of tile 14 (-4.8 ps), is no longer the worst. Runs n53p
and n53p_m3 had read the slack, clocks and electrical checks alone on the
same layouts before the release run. There the two-unit node met hold at
FF by 5.4 ps, and its slack check failed only on the two pending rows of
release 2.2 under which nothing failed any more, so the rows were removed
(commit ``743541a``). The skew across each node (own check over every
register, SS / FF) is given below.

==========================  ================  ================
Figure                      2.2               2.3
==========================  ================  ================
node, across the node       85.9 / 119.9 ps   89.6 / 94.4 ps
node_m3, across the node    98.5 / 86.5 ps    76.6 / 78.2 ps
==========================  ================  ================

The clock tree and its balance are built by the same scripts as in
release 2.2. Why the two-unit node's spread at FF came out 25 ps smaller
on the changed top was not analysed.

4 Own checks
============

The design's own checks ran after the four runs in the same tree. All 46
passed. Their figures are given below (flat timing as the worst setup /
hold of both modes at SS and FF, skew as SS / FF).

==============================  ================  ================  ================  ================
Check                           tile              node              tile_m3           node_m3
==============================  ================  ================  ================  ================
Flat timing (ps)                +3.7 / +6.8       +22.4 / +5.3      +15.8 / +6.6      +20.6 / +6.3
Skew over every register (ps)   55.2 / 27.5       89.6 / 94.4       46.5 / 26.7       76.6 / 78.2
SLVT share                      7.1 %             1.5 % (top)       8.1 %             2.0 % (top)
Scan shift, reset X             pass              pass, 16 chains   pass              pass, 16 chains
Gating proof                    pass (two units)                    pass (three)
==============================  ================  ================  ================  ================

The node's floorplan check on the final DEFs gives ratios of 1.204 and
1.197, channels of 9.960 um and 9.966 to 9.996 um and strips of 51.8 %
in both nodes (4,007 and 4,016 um2 of cells).

5 Mutants and coverage
======================

The survivors are those of release 2.2: one in ``tile``, three in
``tile_m3`` and two in each node (``filter_sum.sv`` line 83 and
``residual_store.sv`` line 56), each proved equivalent under the
specification's input rules (specification, section 11.3). Coverage of
the nodes is 99.6 % of lines and 99.2 % of branches (two units) and 99.8 %
and 99.4 % (three units).

6 Release check
===============

``signoff run --release`` ran on each level in the same checkout after the
hand-off views were built.

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS tile_m3: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS node_m3: 31 passed; not applicable: frozen, antenna, rebuilt

7 Not done or not checked
=========================

- No ECO was made on the routed databases of release 2.2, because the
  build tree of that release no longer exists on this machine. Both nodes
  were laid out again from the mended RTL by the unchanged flow.
- The node's ECO keeps its hold margin of 12 ps on its own extraction,
  which rests on the discrepancy that one run showed.
- The tile's own skew stays 43.4 and 25.5 ps (sign-off's figure) against
  the plan's 20 ps.
- DRC runs on a sample of windows, and LVS traces metal and vias only.
