..  ==========================================================================
..  releases.rst  Release history of the tile and node
..  ==========================================================================

===================================
Stilbite-DET node: release history
===================================

1 Design
========

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Each node owns eight antennas and, on every
outer iteration, adds its interference-cancelled matched filter and its
variance-weighted Gram rows to the 256-bit chain words that pass through
it. The node is an ASAP7 hard macro at 1.0 GHz. It holds 16 hardened
tiles, one for each user, in a 4 x 4 serpentine, and a top strip with the
load parser, the block sequencer, the ring injector and ten SRAMs. Up to
release 1.3 each tile has two MAC units (``MAC_UNITS`` = 2), for a block
period of 184 cycles, and every release is signed off at two levels, the
tile and the node. From release 2.0 the same tree also builds the node with
three MAC units (levels ``tile_m3`` and ``node_m3``, 128 cycles), and a
release is signed off at four levels.

The releases are listed below, newest first. The sign-off column gives the
verdict of the release run and its number of checks at each level, and the
release check column gives the same for the later ``signoff run
--release`` with the commit at which it was run. Every release builds from
its commit.

=======  =======  ==========  ==============  ==============  ====================  ==================  ==========
Release  Commit   Run date    Tile runs       Node runs       Sign-off              Release check       Checked at
=======  =======  ==========  ==============  ==============  ====================  ==================  ==========
2.3      743541a  2026-12-26  r47s, r47s_m3   n53s, n53s_m3   PASS, 28 30 28 30     PASS, 29 31 29 31   743541a
2.2      53e7be1  2026-12-26  r46s, r46s_m3   n52s, n52s_m3   PASS 28, FAIL (node,  3 PASS, node FAIL   53e7be1
                                                              slack), PASS 28 30
2.1      c1748e1  2026-12-25  r35s, r35s_m3   n34s, n35s_m3   PASS, 28 30 28 30     PASS, 29 31 29 31   1bab2c3,
                                                                                                        c1748e1
2.0      882ad7e  2026-12-25  r21s5, r25s     n18s5, n23s     PASS, 27 29 28 30     PASS, 29 and 31     3627963
                                                                                    (m3 levels only)
1.3      05681f6  2026-12-25  r21s4           n18s4           PASS, 28 and 30       PASS, 29 and 31     05681f6
1.2      3e6c335  \-          r21s3           n18s3           PASS, 28 and 30       PASS, 29 and 31     f1088e8
1.1      3050aa4  \-          r21s2           n18s2           PASS, 28 and 30       PASS, 29 and 31     \-
1.0      03b61f3  \-          r21s            n18s            PASS                  PASS, 29 and 31     632d4b3
=======  =======  ==========  ==============  ==============  ====================  ==================  ==========

Releases 1.1 to 1.3 have no ECO, and their RTL, layout scripts and layout
are those of release 1.0. Release 2.0 adds the derivative with three MAC
units in each tile, and rebuilds the tile and node of release 1.3 with the
same final files. Release 2.1 recovers power in both configurations, and
changes their RTL (clock gating), layout scripts and layouts. Release 2.2
recovers area with new outlines and layouts. Release 2.3 mends the chain
sender in the RTL of both tops and lays out both nodes again, with the
tiles and layout scripts of release 2.2.

2 Release 2.3
=============

Release 2.3 is commit ``743541a``, with documents and records in later
commits. It mends the chain sender of the node, which took a credit in the
first cycle in which its registered ``chain_out_receiver_up`` read low and
so sent one word more after every fall of that level (specification,
section 8.6). The send condition now also needs the registered level. The
tops of both nodes were synthesized and laid out again by the scripts of
release 2.2, and the tiles are unchanged. One ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of that commit, with an
empty ``build/`` and the locked folder beside it, gave ``SIGNOFF PASS`` at
all four levels, and every own check of both designs passed (46). The
two-unit node, which release 2.2 did not sign off, is signed off again,
and ``signoff/pending`` is empty. The README gives the figures, the
release check and the open items, and the run records are
``runs/release_2_3_signoff.rst`` and ``runs/node_b01_sender_credit.rst``.

3 Release 2.2
=============

Release 2.2 is commit ``53e7be1``, with documents and records in later
commits. It recovers area in both configurations at 1.0 GHz and meets the
die-area and power goals that its limits add at all four levels: 12,464,
273,369, 13,653 and 294,350 um2 against 12,700, 278,000, 13,700 and
297,000 um2, and 10.95, 224.9, 14.46 and 282.8 mW against 11.7, 240, 15.0
and 295 mW. One ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of that commit, with an empty ``build/`` and the locked folder
beside it, gave ``SIGNOFF PASS`` on ``tile`` (28 checks), ``tile_m3`` (28)
and ``node_m3`` (30), and ``SIGNOFF FAIL`` on the two-unit ``node``, whose
slack check fails on one hold path at FF (-4.8 ps). Every own check of the
three-unit design passed (23), and 19 of the two-unit design's 23, the
node's flat timing and skew at FF failing. The two-unit node of release
2.2 is therefore not signed off, and release 2.1 stays its signed-off
layout. The figures and the open items of the release are given below,
and the run records are ``runs/release_2_2_signoff.rst`` and
``runs/area_r36_r45_n36_n50.rst``.

3.1 Sign-off
------------

The verdicts of the release run, made on 2026-12-26 from one clean
checkout of commit ``53e7be1``, are listed below. The later commits of the
release hold documents and records, and one change of the tile's view
stage that reads each register's arrivals once. Both tiles' views and
latency reports rebuilt from it equal those of the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks
   * - tile
     - r46s
     - SIGNOFF PASS
     - 28 passed
   * - node
     - n52s
     - SIGNOFF FAIL
     - 29 passed; slack fails (hold -4.8 ps at FF, one path)
   * - tile_m3
     - r46s_m3
     - SIGNOFF PASS
     - 28 passed
   * - node_m3
     - n52s_m3
     - SIGNOFF PASS
     - 30 passed
   * - own checks, two units
     - \-
     - 19 of 23 CHECK PASS; flat timing and skew of the node at FF fail in both modes (hold -6.5 ps, skew 119.9 ps)
     - \-
   * - own checks, three units
     - \-
     - 23 of 23 CHECK PASS
     - \-
   * - ``signoff run --release``
     - \-
     - SIGNOFF PASS on tile (29 checks), tile_m3 (29) and node_m3 (31); node: SIGNOFF FAIL, 30 passed, slack fails on the same path
     - in the same checkout, with the record compared
   * - ``make handoff``, ``make handoff_m3``
     - \-
     - passed
     - every view read back by ``scripts/check_views.py``, the three-unit views under the cell names ``stilbite_tile_m3`` and ``stilbite_node_m3``
   * - landing checks (``make ci``)
     - \-
     - 18 of 18 passed
     - at ``e73ac8a``, 17.8 minutes from a clean clone beside a sign-off run

3.2 Targets and results
-----------------------

The targets of the specification are listed below against the results of
the release 2.2 run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - tile
     - node
     - tile_m3
     - node_m3
   * - Die area goal
     - <= 12,700 / 278,000 / 13,700 / 297,000 um2
     - 12,464 um2
     - 273,369 um2
     - 13,653 um2
     - 294,350 um2
   * - Power at TT, stream workload (SRAMs estimated)
     - <= 11.7 / 240 / 15.0 / 295 mW
     - 10.95 mW
     - 224.9 mW
     - 14.46 mW
     - 282.8 mW
   * - Setup slack at SS, 5% OCV, 30 ps uncertainty
     - >= 0 at 1.0 GHz
     - +31.4 ps
     - +23.9 ps
     - +38.7 ps
     - +2.1 ps
   * - Hold slack at SS and FF, 10 ps
     - >= 0
     - +6.8 ps
     - **-4.8 ps**
     - +6.9 ps
     - +4.4 ps
   * - Flat timing, both modes, SS and FF (own)
     - >= 0
     - +3.7 / +6.8 ps
     - +23.5 / **-6.5** ps
     - +15.8 / +6.6 ps
     - +1.4 / +4.5 ps
   * - Block period
     - 16 + 336/M
     - \-
     - 184 cycles (M = 2)
     - \-
     - 128 cycles (M = 3)
   * - Chain latency
     - <= 35 cycles
     - 2 a tile
     - 35
     - 2 a tile
     - 35
   * - Cells, synthesized, buffers and ties aside
     - tile <= 52,000 (m3 70,000), top <= 30,000
     - 30,364
     - 14,221 top
     - 34,077
     - 14,284 top
   * - Hold buffers
     - \-
     - 1,551 (2,211 in 2.1)
     - 1,588 top (6,205)
     - 1,535 (2,269)
     - 2,284 top (8,999)
   * - Clock skew across the node, tiles included (own)
     - <= 100 ps
     - \-
     - 85.9 / **119.9** ps
     - \-
     - 98.5 / 86.5 ps
   * - Clock skew inside the tile, sign-off / own over every register
     - plan 20 ps
     - 43.4 / 55.2 ps (not met)
     - \-
     - 25.5 / 46.5 ps (not met)
     - \-
   * - Clock-pin slew, typical
     - <= 60 ps
     - 28.1 ps
     - 31.9 ps
     - 28.8 ps
     - 33.1 ps
   * - Utilization
     - tile 58%, strip 52% (3 points)
     - 58.1%
     - strip 51.8%
     - 57.9%
     - strip 52.2%
   * - Outline
     - about 1.2 : 1 (node)
     - 1.05 : 1
     - 1.20 : 1
     - 1.05 : 1
     - 1.20 : 1
   * - Channels between tiles
     - <= 10 um
     - \-
     - 9.96 um
     - \-
     - 9.97 to 10.00 um
   * - SLVT share (own)
     - <= 25%
     - 7.1%
     - 2.7% top
     - 8.1%
     - 2.0% top
   * - Static IR drop
     - tile 0.5%, node 1.5%
     - 0.14%
     - 0.64%
     - 0.12%
     - 1.05%
   * - Signal layers
     - tile M1-M6, node M1-M7
     - pass
     - pass
     - pass
     - pass
   * - Line and branch coverage
     - >= 90%
     - 99.7%, 99.1%
     - 99.6%, 99.2%
     - 99.7%, 99.1%
     - 99.8%, 99.4%
   * - Mutants caught, all / control
     - 85% / 70%
     - 100% / 95%, 1 survivor
     - 93.3% / 100%, 2 survivors
     - 96.7% / 90%, 3 survivors
     - 93.3% / 100%, 2 survivors
   * - DRC, LVS
     - clean
     - pass
     - pass
     - pass
     - pass
   * - Scan shift, reset X (own)
     - pass
     - pass
     - pass, 16 chains
     - pass
     - pass, 16 chains

Setup and hold in the flat timing row are the worst of both modes at SS
and FF. The skew rows give SS / FF. Every surviving mutant is the one of
release 2.0 and is proved equivalent under the specification's input rules
(specification, section 11.3). Power is sign-off's figure at the typical
corner on the workloads of release 2.0, whose vector files are unchanged
(release 2.2 record, section 4); the node's figure holds its 16 tiles at their
own run's power and the ten SRAMs at their Liberty power plus the 1.5 mW
each that the limits assume, both estimates.

Several passes judge less than the whole design, as the notes of their
checks say (integration notes, section 8). DRC runs the deck on a sample
of 10 um windows. LVS traces the GDS's metal and vias to the cell pins,
because ASAP7 has no LVS deck, and takes the SRAMs and tiles by their pins
at the node. Equivalence and the RTL comparison hold ``scan_en`` at 0, so the
scan paths rest on the project's scan shift check. ASAP7 has no antenna
rules, so sign-off's antenna check has nothing to judge at any level.

3.3 Changes
-----------

The changes of release 2.2 are listed below (run record
``runs/area_r36_r45_n36_n50.rst``).

* Outlines from measured figures: ``scripts/area_figures.py`` writes the
  tile's growth from synthesis to routing and the strip's routed logic area
  into ``flow/figures/mac2.tcl`` and ``mac3.tcl``, which the same floorplan
  scripts read for both designs.
* Placement over the whole tile core (density from the cells' share of the
  core) and ring and chain pins spread over the edge.
* The tops' hold padding at its cause: no repair on global-route estimates
  beyond 20 ps short, none before the clock balance on extracted wires,
  and only at the ends short of the margin after it. Hold padding uses the
  HB delay cells in both designs.
* The chain valid and stop links split their budgets by their clock gates
  (390/310 and 230/370 ps), and a gate short at its enable takes the SLVT
  cell.
* The node's clock balance works on the spans that the skew check counts,
  and the tree stage leaves fine cells for it to trim.
* ``make area-report`` gives the area by part and the tops' hold buffers by
  path class; ``make proof-gating`` proves the gated ring and chain stages
  equal to release 2.0's (design review, row 66); the share proofs of
  ``tile_m3`` have cover tasks.

3.4 Open items
--------------

The items below were open at release 2.2.

* The two-unit node is not signed off. Its sign-off run fails hold at FF
  by 4.8 ps on one path, from ``u_reset.tile_row_n[3]`` to the reset pin of
  tile 14, which the node ECO had padded to 12 ps on its own extraction.
  Its own skew check reads 85.9 ps at SS and 119.9 ps at FF against
  100 ps. Placing the two-unit tile's cells over its whole core widened
  its clock tree's spread, and the tiles alone, falling edge included,
  span 92 ps at SS.
  Three ways of balancing the top branch (runs n47 to n49) did not bring
  both corners under 100 ps. Release 2.1 stays the signed-off two-unit
  layout.
* The tile's own clock skew is 43.4 ps in ``tile`` and 25.5 ps in ``tile_m3``
  (sign-off's figure; 27.3 and 20.9 ps in release 2.1) against the plan's
  20 ps.
* The three-unit node meets setup by 2.1 ps (5.7 ps in release 2.1) on
  the prior port path, and its ECO gave 1,727 early registers a delay cell
  at the clock pin each, which doubled the top's clock buffer area.
* Every surviving sign-off mutant (one in ``tile``, two in each node, three in
  ``tile_m3``) is proved equivalent under the specification's input rules,
  not killed.
* Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3).
* Design review row 53 has no run that tells the former text from the new
  one. The gated ring and chain stages are proved equal to release 2.0's
  with ``scan_en`` low (``make proof-gating``), but the MAC units have no proof
  beyond equivalence of netlist and RTL.
* The order of ``load_tready`` and the link levels after a core reset is not
  guaranteed (row 48).
* Power is at TT without glitches, and the SRAMs' figures are estimates.
* DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.
* The margin of the node's hold padding (12 ps) rests on the discrepancy
  that one run showed between the flow's extraction and sign-off's.

4 Release 2.1
=============

Release 2.1 is commit ``c1748e1``, with documents and records in later
commits. It recovers power in both
configurations at 1.0 GHz, with every target of the specification held, and
meets the power goals that its limits add: 13.0 mW a tile and 260 mW for
the two-unit node, 15.5 mW and 300 mW for the three-unit one. Sign-off gives,
at the typical corner on the workloads of release 2.0, 11.36 mW a tile and
232.4 mW for the two-unit node, and 14.64 mW and 286.6 mW for the
three-unit one.

``make signoff SIGNOFF_ARGS=--record`` in clean checkouts with the locked
folder beside them gave ``SIGNOFF PASS`` on the tile (28 checks) and the
node (30 checks) at commit ``1bab2c3``, and on ``tile_m3`` (28 checks) and
``node_m3`` (30 checks) at commit ``c1748e1``, whose only change
leaves the two-unit layouts as they were. Every own check of both designs
passed, and ``make handoff`` and ``make handoff_m3`` read back their views.
``signoff run --release`` passed on the tile (29 checks) and the node (31
checks) at ``1bab2c3``, and on ``tile_m3`` (29) and ``node_m3`` (31) at
``c1748e1``. The figures and the open items of the release are given
below, and the run record is ``runs/release_2_1_signoff.rst``.

4.1 Sign-off
------------

The verdicts of the release runs, made on 2026-12-25, are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Run
     - Verdict
     - Checks
   * - tile
     - ``1bab2c3``
     - r35s
     - SIGNOFF PASS
     - 28 passed
   * - node
     - ``1bab2c3``
     - n34s
     - SIGNOFF PASS
     - 30 passed
   * - tile_m3
     - ``c1748e1``
     - r35s_m3
     - SIGNOFF PASS
     - 28 passed
   * - node_m3
     - ``c1748e1``
     - n35s_m3
     - SIGNOFF PASS
     - 30 passed
   * - own checks, two units
     - ``1bab2c3``
     - \-
     - 22 of 22 CHECK PASS
     - scan shift, reset X, SLVT share, flat timing and skew in both modes at SS and FF
   * - own checks, three units
     - ``c1748e1``
     - \-
     - 22 of 22 CHECK PASS
     - the same
   * - ``make handoff``, ``make handoff_m3``
     - \-
     - \-
     - passed
     - every view read back by ``scripts/check_views.py``, the three-unit views under the cell names ``stilbite_tile_m3`` and ``stilbite_node_m3``
   * - ``signoff run --release``
     - ``1bab2c3``, ``c1748e1``
     - \-
     - SIGNOFF PASS
     - tile (29 checks), node (31), tile_m3 (29) and node_m3 (31), with the record compared
   * - landing checks (``make ci``)
     - ``e1a461b``
     - \-
     - 18 of 18 passed
     - 14.8 minutes from a clean clone

The run of ``1bab2c3`` was stopped after its node's run, because run n34
had found the three-unit node's skew at 134 ps, and the design's own
checks then ran in the same tree. The later commits change only the node
ECO's placement of one fine cell, which the two-unit node does not use
(its final DEF is unchanged), documents, run records and images.

4.2 Targets and results
-----------------------

The targets of the specification are listed below against the results of
the release 2.1 runs. Setup and hold in the flat timing row are the worst
of both modes at SS and FF, and the skew rows give SS / FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - tile
     - node
     - tile_m3
     - node_m3
   * - Power at TT, stream workload (SRAMs estimated)
     - <= 13.0 / 260 / 15.5 / 300 mW
     - 11.36 mW
     - 232.4 mW
     - 14.64 mW
     - 286.6 mW
   * - Setup slack at SS, 5% OCV, 30 ps uncertainty
     - >= 0 at 1.0 GHz
     - +31.8 ps
     - +18.8 ps
     - +9.9 ps
     - +5.7 ps
   * - Hold slack at SS and FF, 10 ps
     - >= 0
     - +1.6 ps
     - +12.6 ps
     - +5.2 ps
     - +10.9 ps
   * - Flat timing, both modes, SS and FF (own)
     - >= 0
     - +9.5 / +1.3 ps
     - +18.8 / +7.6 ps
     - +8.0 / +5.9 ps
     - +0.7 / +7.2 ps
   * - Block period
     - 16 + 336/M
     - \-
     - 184 cycles (M = 2)
     - \-
     - 128 cycles (M = 3)
   * - Chain latency
     - <= 35 cycles
     - 2 a tile
     - 35
     - 2 a tile
     - 35
   * - Cells, synthesized, buffers and ties aside
     - tile <= 52,000 (m3 70,000), top <= 30,000
     - 30,474
     - 14,235 top, 501,819 all
     - 33,927
     - 14,434 top, 557,266 all
   * - Hold buffers
     - \-
     - 2,211 (3,581 in 2.0)
     - 6,205 top
     - 2,269 (3,104 in 2.0)
     - 8,999 top
   * - Clock skew across the node, tiles included (own)
     - <= 100 ps
     - \-
     - 93.7 / 81.8 ps
     - \-
     - 96.2 / 87.6 ps
   * - Clock skew inside the tile, sign-off / own over every register
     - plan 20 ps
     - 27.3 / 49.1 ps (not met)
     - \-
     - 20.9 / 54.3 ps (not met)
     - \-
   * - Clock-pin slew, typical
     - <= 60 ps
     - 27.2 ps
     - 38.2 ps
     - 29.8 ps
     - 34.6 ps
   * - Utilization
     - tile 58%, strip 52%
     - 56.1%
     - strip 52.0%
     - 56.1%
     - strip 52.5%
   * - Die area goal
     - tile <= 13,300 / 14,500, node <= 285,000 / 309,000 um2
     - 13,056 um2
     - 284,459 um2
     - 14,115 um2
     - 303,053 um2
   * - Outline
     - about 1.2 : 1 (node)
     - 1.05 : 1
     - 1.20 : 1
     - 1.06 : 1
     - 1.20 : 1
   * - Channels between tiles
     - <= 10 um
     - \-
     - 9.97 to 10.00 um
     - \-
     - 9.96 to 10.00 um
   * - SLVT share (own)
     - <= 25%
     - 7.9%
     - 2.8% top
     - 8.3%
     - 4.7% top
   * - Static IR drop
     - tile 0.5%, node 1.5%
     - 0.10%
     - 0.64%
     - 0.13%
     - 0.82%
   * - Signal layers
     - tile M1-M6, node M1-M7
     - pass
     - pass
     - pass
     - pass
   * - Line and branch coverage
     - >= 90%
     - 99.7%, 99.1%
     - 99.6%, 99.2%
     - 99.7%, 99.1%
     - 99.8%, 99.4%
   * - Mutants caught, all / control
     - 85% / 70%
     - 100% / 95%, 1 survivor
     - 93.3% / 100%, 2 survivors
     - 96.7% / 90%, 3 survivors
     - 93.3% / 100%, 2 survivors
   * - DRC, LVS
     - clean
     - pass
     - pass
     - pass
     - pass
   * - Scan shift, reset X (own)
     - pass
     - pass
     - pass, 16 chains
     - pass
     - pass, 16 chains

4.3 Changes
-----------

Release 2.1 changed the following.

- Clock gating at its cause: the ring and chain data registers load only
  with a word, the skid register only on a stop, and each MAC unit clocks
  one accumulator an operation (specification, section 6.7; design review,
  row 66).
- Hold padding is repaired after the tree and on extracted wires, and only
  where it misses, in both designs: 2,211 and 2,269 hold buffers
  against 3,581 and 3,104.
- One flow for both designs: the tile's aspect is derived from the node's
  1.2 : 1, and the ECO settings of release 2.0's three-unit levels are gone.
  The node's skew rounds read sign-off's extraction, made by the open tool.
- The link budgets were derived again on the gated tree and stay at 20 and
  50 ps.
- The three-unit hand-off views carry their own cell names, and a committed
  bench (``make unit-bench``) runs design review rows 57 and 64.
- Scan segments are kept off synchronizers' first stages, as intended.

4.4 Open items
--------------

The items below were open at release 2.1.

- The tile's own clock skew is 27.3 ps in ``tile`` and 20.9 ps in ``tile_m3``
  (sign-off's figure), 49.1 and 54.3 ps over every register,
  against the plan's 20 ps. The tree builder leaves 12 to 15 ps and routing
  adds about 30 ps at SS; the routed tree's own repair found no better one
  (run r30).
- The skew across each node stays within 100 ps with 6.3 and
  3.8 ps to spare. The node's ECO balances mid-points of the
  rising edge, while the check counts early and late arrivals of both edges;
  balancing on the check's measure made the three-unit node worse (run n31).
- The tops' hold buffers were not worked on in this release. The two-unit
  top keeps 6,205 (1.34 mW, 6,292 in release 2.0), and the three-unit top
  has 8,999 (1.81 mW) against 5,079, a rise whose cause was not analysed;
  it stays inside the node's power goal.
- Every surviving sign-off mutant (one in ``tile``, two in each node, three in
  ``tile_m3``) is proved equivalent under the specification's input rules,
  not killed. The share proofs of ``tile_m3`` have no cover task.
- Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3).
- Design review row 53 has no run that tells the former text from the new
  one. Row 66's reader proved the gated ring and chain stages equal to
  release 2.0's in scratch work outside the repository; the MAC units had no
  proof beyond equivalence of netlist and RTL.
- The order of ``load_tready`` and the link levels after a core reset is not
  guaranteed (row 48).
- Power is at TT without glitches, and the SRAMs' figures (43.3 mW in each
  node) are estimates.
- DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.

5 Release 2.0
=============

5.1 Sign-off
------------

Release 2.0 is commit ``882ad7e``. It adds the node with three MAC units
(levels ``tile_m3`` and ``node_m3``) beside release 1.3, built from the same
tree. One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
that commit, with an empty ``build/``, made on 2026-12-25 in 114 minutes,
rebuilt both designs and gave the verdicts below. The runs are named r21s5
(tile), n18s5 (node), r25s (tile_m3) and n23s (node_m3).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - tile
     - SIGNOFF PASS
     - 27 passed, lock not applicable (see below)
   * - node
     - SIGNOFF PASS
     - 29 passed, lock not applicable (see below)
   * - tile_m3
     - SIGNOFF PASS
     - 28 passed
   * - node_m3
     - SIGNOFF PASS
     - 30 passed
   * - own checks
     - 44 of 44 CHECK PASS
     - scan shift, reset X, SLVT share, flat timing and skew in both modes at SS and FF, for each design
   * - ``signoff run --release``
     - SIGNOFF PASS
     - tile_m3 (29 checks) and node_m3 (31 checks), at commit ``3627963``, which adds the record of the run, with the record compared
   * - ``make handoff_m3``
     - passed
     - every three-unit view, read back by ``scripts/check_views.py``

The checkout had no folder of locked files beside it when the runs of
``tile`` and ``node`` started, so their lock check stood as not
applicable. ``signoff lock`` passed in the same tree, and the lock check
passed in the runs of ``tile_m3`` and ``node_m3``. The two-unit levels kept
every figure of release 1.3, and their final DEF, GDS and netlists equal
those of release 1.3 byte for byte. The run record is
``runs/release_2_0_signoff.rst``.

5.2 Targets and results
-----------------------

The targets of the specification are listed below against the results of
the release 2.0 run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - tile
     - node
     - tile_m3
     - node_m3
   * - Setup slack at SS, 5% OCV, 30 ps uncertainty
     - >= 0 at 1.0 GHz
     - +24.0 ps
     - +9.4 ps
     - +34.6 ps
     - +16.6 ps
   * - Hold slack at SS and FF, 10 ps
     - >= 0
     - +7.5 ps
     - +11.7 ps
     - +7.1 ps
     - +4.9 ps
   * - Flat timing, both modes, SS and FF (own)
     - >= 0
     - +5.9 / +7.5 ps
     - +8.8 / +7.5 ps
     - +15.8 / +7.1 ps
     - +16.4 / +4.9 ps
   * - Block period
     - 16 + 336/M
     - \-
     - 184 cycles (M = 2)
     - \-
     - 128 cycles (M = 3)
   * - Chain latency
     - <= 35 cycles
     - 2 a tile
     - 35
     - 2 a tile
     - 35
   * - Cells, synthesized, buffers and ties aside
     - tile <= 52,000 (m3 70,000), top <= 30,000
     - 30,927
     - 14,218 top, 509,050 all
     - 34,641
     - 14,284 top, 568,540 all
   * - Clock skew across the node, tiles included (own)
     - <= 100 ps
     - \-
     - 85.4 / 90.8 ps
     - \-
     - 93.4 / 93.8 ps
   * - Clock skew inside the tile (plan)
     - 20 ps
     - 30.0 ps (not met)
     - \-
     - 28.5 ps (not met)
     - \-
   * - Clock-pin slew, typical
     - <= 60 ps
     - 28.2 ps
     - 30.3 ps
     - 27.5 ps
     - 32.4 ps
   * - Utilization
     - tile 58%, strip 52%
     - 57.3%
     - strip 52.0%
     - 56.6%
     - strip 51.9%
   * - Die area goal
     - tile <= 13,300 / 14,500, node <= 285,000 / 309,000 um2
     - 12,980 um2
     - 283,156 um2
     - 14,122 um2
     - 303,161 um2
   * - Outline
     - about 1.2 : 1 (node)
     - 1.03 : 1
     - 1.18 : 1
     - 1.06 : 1
     - 1.20 : 1
   * - Channels between tiles
     - <= 10 um
     - \-
     - 9.96 to 9.98 um
     - \-
     - 9.96 to 9.99 um
   * - SLVT share (own)
     - <= 25%
     - 7.1%
     - passes
     - 6.6%
     - passes
   * - Static IR drop
     - tile 0.5%, node 1.5%
     - 0.14%
     - 0.82%
     - 0.12%
     - 0.95%
   * - Power at TT (SRAMs estimated)
     - \-
     - 14.51 mW
     - 283.0 mW
     - 17.27 mW
     - 328.3 mW
   * - Signal layers
     - tile M1-M6, node M1-M7
     - pass
     - pass
     - pass
     - pass
   * - Line and branch coverage
     - >= 90%
     - 99.6%, 99.1%
     - 99.6%, 99.2%
     - 99.6%, 99.1%
     - 99.8%, 99.4%
   * - Mutants caught, all / control
     - 85% / 70%
     - 100% / 95%, 1 survivor
     - 93.3% / 100%, 2 survivors
     - 96.7% / 90%, 3 survivors
     - 93.3% / 100%, 2 survivors
   * - DRC, LVS
     - clean
     - pass
     - pass
     - pass
     - pass
   * - Scan shift, reset X (own)
     - pass
     - pass
     - pass, 16 chains
     - pass
     - pass, 16 chains

Setup and hold in the flat timing row are the worst of both modes at SS
and FF. The skew rows give SS / FF. Every surviving mutant is proved
equivalent under the specification's input rules (specification, section
11.3). The tile's own skew is sign-off's figure; the project's check over
every register reads 47.7 ps (tile) and 50.1 ps (tile_m3) at SS.

Several passes judge less than the whole design, as the notes of their
checks say (integration notes, section 8). DRC runs the deck on a sample
of 10 um windows. LVS traces the GDS's metal and vias to the cell pins,
because ASAP7 has no LVS deck, and takes the SRAMs and tiles by their pins
at the node. Equivalence and the RTL comparison hold ``scan_en`` at 0, so the
scan paths rest on the project's scan shift check. The SRAM figures rest
on a typical-only model and are estimates.

5.3 Changes from release 1.3
----------------------------

The changes of release 2.0 are listed below.

- The three-unit design (levels ``tile_m3`` and ``node_m3``), from the same RTL
  with the units package of ``rtl/units/mac3``, its vectors for every tile and
  node case, and its own sign-off configurations (specification, section
  13, and floorplan, section 11).
- For ``tile_m3`` only: a tile aspect of 1.06, so that the node comes to 1.20
  : 1, and an ECO hold repair that pads only what misses the margin. For
  ``node_m3`` only: one more fine cell on the top's clock branch, for
  sign-off's extraction of the H-tree (runs r22 to r25, n19 to n22).
- For both designs: a lockup latch far from its leaf takes the nearest
  leaf (it applies only in ``tile_m3``), and the tile's floorplan check
  holds utilization to 58% within 3 points, also on the routed tile.
- Design review rows 57 to 65 (the three-unit sections), and mutant proofs
  for both unit counts.

5.4 Open items and weaknesses
-----------------------------

The open items of release 2.0 are listed below.

- The tile's own clock skew (sign-off's figure) is 30.0 ps in ``tile`` and
  28.5 ps in ``tile_m3``, against the plan's 20 ps. The skew across each node
  stays within 100 ps, with 6.2 ps to spare in ``node_m3``.
- Every surviving sign-off mutant (one in ``tile``, two in each node, three
  in ``tile_m3``) is proved equivalent under the specification's input
  rules, not killed. The share proofs of ``tile_m3`` have no cover task.
- Two pipeline-model mutants survive, and the Murphi models are cut down
  (specification, section 12.3): they leave out fabric resets, a
  controller's receiver that holds words, and a second frame in flight.
- Design review row 53 has no run that tells the former text from the new
  one, and rows 57 and 64 (the margins of the b + 3 rule) had no testbench
  run, because the locked testbench cannot present an upstream word at a
  chosen cycle. Release 2.1 adds a committed bench for them.
- The order of ``load_tready`` and the link levels after a core reset is not
  guaranteed (row 48).
- Power is at TT without glitches, and the SRAMs' figures (43.3 mW in each
  node) are estimates.
- DRC runs on a sample of windows at every level, and LVS traces metal and
  vias only, since ASAP7 has no LVS deck.
- The ECO settings of the three-unit levels (``TILE_HOLD_PADDING``,
  ``NODE_ECO_TOP_CELLS``) are not applied to the two-unit levels, whose
  layout stays that of release 1.3.

6 Release 1.3
=============

6.1 Sign-off
------------

Release 1.3 is commit ``05681f6``, and the node and its tile are signed off
at it. One ``make signoff`` from a clean checkout of that commit gave
``SIGNOFF PASS`` on the tile (28 checks) and on the node (30 checks), and
every one of the project's own checks passed. ``signoff run --release`` was
then run on each level in the same tree and at the same commit, because the
record that the run wrote equals the committed one. It gave ``SIGNOFF PASS``
on the tile (29 checks) and on the node (31 checks), with the record
compared. There is no ECO, and the RTL, the layout scripts and the layout
are those of release 1.0. ``make handoff`` in the same tree built every
view of both levels, and its read-back passed.

``signoff/pending`` is empty. The weaknesses that stay listed are given in
section 6.5, and the run has its own record in ``runs/``.

6.2 Status
----------

The figures in this section and in section 6.3 are those of release 1.3 at
its commit ``05681f6``. They come from one ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of that commit with an empty
``build/``, made on 2026-12-25. The run rebuilt both levels from RTL to
GDS, ran the whole ``signoff run`` of each level and then the project's own
checks (``make checks``). The layout is that of release 1.0, and every
figure equals that of the release 1.2 runs r21s3 and n18s3. The new runs
are named r21s4 and n18s4.

Later commits add one testbench case, the last node reset with a
controller's receiver of 16 entries (design review, rows 51 and 54), and
change documents and run records. They change no RTL and no layout script.
At commit ``784f59b`` the node's bench passed 16 of 16 items on the RTL and
24 of 24 gate-level runs on the release netlists (``signoff run --only
lock,design,bench,gatesim``). At commit ``ce50fad`` the node's mutant check
passed with the two survivors of release 1.1 (``signoff run --only
lock,design,bench,mutants``). Commit ``13b2ca6`` joins two copies of one
load-source condition in the testbench into a function. After it the
node's bench passed 16 of 16 items again (``signoff run --only
lock,design,bench``), and the runs ended in the same cycles as before.

The tile passed 28 checks, with a setup slack of +24.0 ps at SS and a hold
slack of +7.5 ps at FF. The node passed 30 checks, among them DRC, LVS,
equivalence, crossings, electrical, slack, clocks, levels and goals, with a
setup slack of +9.4 ps and a hold slack of +11.7 ps. The project's 22 own
checks passed: scan shift, reset X check and SLVT share at both levels,
and flat timing and clock skew in both modes at SS and FF.

The three Murphi models of the chain link and its controller pass under
``make model`` (specification, section 12). The run table in ``runs/``
lists every run, and each run that decided something has a record there.

6.3 Targets and results
-----------------------

The targets of the specification are listed below against the results of
the release 1.3 run. Sign-off figures come from the whole runs, and own
figures from ``make checks``.

======================================================  ===================  =====================  ======================
Target                                                  Limit                Tile                   Node
======================================================  ===================  =====================  ======================
Setup slack at SS, 5% OCV, 30 ps uncertainty            >= 0 at 1.0 GHz      +24.0 ps               +9.4 ps (tiles by
                                                                                                    their views)
Hold slack at SS and FF, 10 ps                          >= 0                 +7.5 ps (FF)           +11.7 ps (FF)
Flat timing, both modes, SS and FF (own check)          >= 0                 +5.9 ps setup,         +8.8 ps setup,
                                                                             +7.5 ps hold           +7.5 ps hold
Block period                                            16 + 336/M = 184     \-                     184 cycles
                                                        for M = 2
Chain latency                                           <= 35 cycles         2 cycles a tile        35 cycles
MAC units                                               2 to 4               2                      2
Cells, synthesized, buffers and ties aside              tile <= 52,000,      30,927                 14,218 top, 509,050
                                                        top <= 30,000                               with the 16 tiles
Clock skew across the node, tiles included (own check)  <= 100 ps            \-                     85.4 ps SS,
                                                                                                    90.8 ps FF
Clock skew inside the tile (plan)                       20 ps                30.0 ps sign-off       \-
                                                                             figure (not met)
Clock-pin slew, typical                                 <= 60 ps             28.2 ps                30.3 ps
Slew and capacitance                                    within limits        pass                   pass
Utilization                                             tile 58%, strip 52%  57.3%                  strip 52.0% routed
                                                                                                    (own floorplan check)
Die area goal                                           tile <= 13,300,      12,980 um2             283,156 um2
                                                        node <= 285,000 um2
Outline                                                 about 1.2 : 1        1.03 : 1               1.18 : 1
Channels between tiles                                  <= 10 um             \-                     9.96 to 9.98 um
SLVT share                                              <= 25%               passes                 passes
Static IR drop                                          0.5% tile,           0.14%                  0.82%
                                                        1.5% node
Signal layers                                           tile M1-M6,          pass                   pass
                                                        node M1-M7
Line and branch coverage                                >= 90%               99.6%, 99.1%           99.6%, 99.2%
Mutants caught                                          85% / 70% control    100% / 95%,            93.3% / 100%,
                                                                             survivor proved        2 survivors proved
DRC, LVS                                                clean                pass, DRC on 36 of     pass, DRC on 569 of
                                                                             144 windows            2,842 windows
Scan shift, reset X check                               pass                 pass                   pass, 16 chains
======================================================  ===================  =====================  ======================

Several of the sign-off passes in the table judge less than the whole
design, as the notes of their checks say (integration notes, section 8).
DRC runs the deck on a sample of 10 um windows, 36 of the tile's 144 and
569 of the node's 2,842. LVS traces the metal and vias of the GDS to the
cell pins and extracts no device, because ASAP7 has no LVS deck, and at the
node it takes the SRAMs and tiles by their pins. Equivalence and the RTL
comparison hold ``scan_en`` at 0, and ``test_mode`` too at the node, and
leave ``scan_out`` uncompared, so the scan paths rest on the project's scan
shift check. In the tile, 624 of the 33,794 points of the RTL comparison
(registers of the MAC units' products and of the soft mapper's arithmetic)
rest on 64 random runs of 20,000 cycles. At the node every point is
proved, with the tiles and SRAMs compared at their inputs.

All figures are from the release 1.3 run at ``05681f6`` (tile run r21s4,
node run n18s4). They equal those of the release 1.2 run at ``3e6c335``
(runs r21s3 and n18s3). The layout is that of the release 1.0 run at
``03b61f3`` (runs r21s and n18s), whose figures differ only in the power
and the static drop. The strip utilization and the channels were read from
the final DEF of that release 1.0 run by
``scripts/check_floorplan_node.py``. The SRAM figures rest on a
typical-only model and are estimates. The node's power of 283.0 mW (TT,
tiles on the stream run of the tile testbench, the top on the node's
workload) and its static drop are among them (integration notes, sections
6 and 7.3).

The whole node holds 509,050 logic cells (``all_levels_cells`` of node run
n18s). This is sign-off's count of the synthesized netlists without
buffers and ties, 14,218 in the top and 30,927 in each of the 16 tiles of
run r21s. The requirements estimated about 431,000, from 26,000 cells for
each tile and 15,000 for the top. The first synthesis of the tile, with
three MAC units, gave 35,932 cells. About 10,000 of its registers (the
share and result stores, the double-buffered soft symbols and channel
column, and the stages of the 256-bit chain and ring words) do not scale
with the unit count, while a MAC unit costs about 3,400 cells.
``MAC_UNITS`` was therefore set to 2, the count nearest the plan, for a
block period of 184 cycles (record of runs r01 to r03, and design review,
row 1, for the third result slot). The planned size is corrected to about
31,000 cells for each tile and 509,000 for the node. The limits of the
specification, 52,000 and 30,000 cells, stay as they are and are met. The
figure of the requirements counts placed cells, of which the layouts hold
650,104 without fill, decaps and taps, mainly because of hold, repair,
clock-tree and port buffers.

6.4 Changes from release 1.2
----------------------------

The changes of release 1.3 are listed below.

* The rules of the chain controller changed (specification, sections 8.6,
  8.8 and 9, design review, rows 38 to 56). The faults were found by the
  testbench's cases and by four more readings of the rules. Every reset
  pulse of the controller pulses both resets of every node, together with
  the load sources. No later CONFIG is presented until block 0 of a resent
  frame has left. A resend starts with the oldest unfinished frame, and the
  receiver drops every word of a resent frame. The watch on block 0 stops
  at a fall and is held while a word waits untaken at the controller's
  receiver. A controller built to the rules of release 1.2 can deliver a
  frame computed with the wrong CONFIG or with mixed data (integration
  notes, section 9).
* The controller of the node testbench follows these rules. Run ``aborts``
  gained the first frame with both neighbours powered up late (row 34), a
  next CONFIG presented during a node reset (rows 37 and 38), fabric resets
  of one node before and after its frame opened, second aborts during a
  resend, a fall hidden behind a held neighbour, and a node held in reset
  while the watch runs. Run ``credits`` checks that the controller's
  receiver hands every word on once and in order. The rows of the design
  review say which cases were seen to fail on a copy of the testbench with
  the former rule, and why the others cannot.
* ``load_tready`` is no longer said to rise after the link levels, because
  their synchronizers give no order (row 48).

6.5 Open items and weaknesses
-----------------------------

The items below stay open at release 1.3.

* The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
* The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (``formal/``).
* The mutants of the pipeline model that survive are a credit reload of
  eight without its free-entry terms and a sender count without
  saturation. They survive because every reload finds the FIFO empty and
  no neighbour that follows the rules sends a ninth credit.
* The controller model lets one wave of falls cross the chain at a time and
  takes each transfer as soon as it can. The message model lets its load
  port take a CONFIG in the first cycle after a release, which the node
  does not do. Crossing waves and freely paced sources ran past five
  minutes (specification, section 12.3). The models leave out fabric
  resets, a controller's receiver that holds words, and a second frame in
  flight, whose rules rest on the testbench.
* Rows 51, 53 and 54 have no run that tells the former rule from the new
  one, because the testbench's receiver has eight entries and the RTL
  already opened its link as row 53 now says. A later commit adds the runs
  of rows 51 and 54 (section 6.2), and row 53 still has none.
* The order of ``load_tready`` and the link levels after a core reset is
  not guaranteed, and no RTL simulation can show a late resolving
  synchronizer (row 48).
* The node's power rests on the tiles' stream run and the node's workload
  at TT, without glitches, and the SRAMs' 43.3 mW are an estimate
  (integration notes, section 6.2).
* DRC runs on a sample of windows at both levels (section 6.3).

7 Release 1.2
=============

7.1 Sign-off
------------

Release 1.2 is commit ``3e6c335``, judged by its own run from an empty
build tree (tile run r21s3, node run n18s3), which has its own record in
``runs/``. The run gave ``SIGNOFF PASS`` on the tile (28 checks) and on the
node (30 checks), and every own check passed. ``signoff run --release`` was
then run on each level in the same tree at ``f1088e8``, which adds the
recorded figures. It gave ``SIGNOFF PASS`` on the tile (29 checks) and on
the node (31 checks), with the record compared. There is no ECO, and the
RTL, the layout scripts and the layout are those of release 1.0.
``make handoff`` in the same tree built every view of both levels, and its
read-back passed.

7.2 Changes from release 1.1
----------------------------

The changes of release 1.2 are listed below.

* The rules of the chain controller changed (specification, section 8.8,
  design review, rows 32 to 37). The watch on block 0 runs after power-up
  and after every resend. It counts from the resend and starts again at
  every beat that any node accepts, so a node reset before it has taken
  block 0's priors while both neighbours are held in reset no longer
  stalls the chain for good. The controller's own reset pulse belongs to
  the abort that it answers. After a fabric reset of one node alone, the
  load source sends that node again every packet that followed its CONFIG.
  A controller built to the rules of release 1.1 can stall the chain
  (integration notes, section 9).
* The controller of the node testbench follows these rules. Run ``aborts``
  gained the case of row 32, which failed with the former watch, and a
  resend with a slow load source, which failed with a count of block 0's
  beats alone.
* A five-node Murphi model of the controller's rules was added. It fails
  on row 32 with the former watch and passes with the new one (4,551,758
  states, 38 s). The message model checks progress from a quiet point
  instead of liveness with free resets, under which a stall that only a
  reset ends had passed. It now fails without the watch and passes with it
  (706,757 states, 15 s).
* The tile's power comes from its stream run, six blocks over two
  iterations, instead of its first run. This gives 14.52 mW a tile and
  283.0 mW for the node, with the node top's static drop at 0.82 %.
* The chain-link table of the interface no longer says that a credit can
  leave together with the fall of ``chain_in_receiver_up`` (row 22).

7.3 Open items and weaknesses
-----------------------------

The items below were open at release 1.2.

* The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
* The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (``formal/``).
* The mutants of the pipeline model that survive are a credit reload of
  eight without its free-entry terms and a sender count without
  saturation. They survive because every reload finds the FIFO empty and
  no neighbour that follows the rules sends a ninth credit.
* The controller model lets one wave of falls cross the chain at a time and
  takes each transfer as soon as it can. The message model lets its load
  port take a CONFIG in the first cycle after a release, which the node
  does not do. Crossing waves and freely paced sources ran past five
  minutes (specification, section 12.3).
* Row 34 (the first frame after power-up) and row 37 (a presented next
  CONFIG) have no testbench run of their own (design review). Both have
  runs in release 1.3 (section 6.4).
* The node's power rests on the tiles' stream run and the node's workload
  at TT, without glitches, and the SRAMs' 43.3 mW are an estimate
  (integration notes, section 6.2).
* DRC runs on a sample of windows at both levels (section 6.3).

8 Release 1.1
=============

8.1 Sign-off
------------

Release 1.1 is commit ``3050aa4``, judged by its own run from an empty
build tree (tile run r21s2, node run n18s2), which has its own record in
``runs/``. The run gave ``SIGNOFF PASS`` on the tile (28 checks) and on the
node (30 checks), and every own check passed. ``signoff run --release`` was
then run on each level in the same tree and gave ``SIGNOFF PASS`` on the
tile (29 checks) and on the node (31 checks), with the record compared.
There is no ECO. No model or test showed a fault of the release 1.0 RTL,
so the RTL, the layout scripts and the layout are those of release 1.0.
``make handoff`` in the same tree built every view of both levels, and its
read-back passed.

8.2 Changes from release 1.0
----------------------------

The changes of release 1.1 are listed below.

* Two Murphi models of the chain link were added under ``make model``,
  which runs outside CI. The message model holds three nodes and the
  controller's receiver, with links of two entries (352,608 states, 61 s).
  The cycle model holds the pipeline of one link as the RTL has it
  (554,627 states, 140 s). Neither found a fault. What they check, settle
  and leave out is given in the specification, section 12.
* Every row of the design review has a test. Rows 18, 19 and 21 are cases
  of the node testbench's runs ``aborts`` and ``credits`` at the ports, and
  row 23 is checked at the ports in every run. Rows 23 to 25 also rest on
  assertions bound into the RTL (``make check-bind-node``, a landing
  check), because the ports cannot show the state that they concern. The
  testbench's controller now follows section 8.8 of the specification in
  full, with the watch on block 0. Every new check was seen to fail on a
  broken copy.
* The own checks keep their work files under ``build/checks``.
* The integration notes give the figures of the release layout with their
  runs, the node's power by part and what each sign-off check left out.
  The release 1.0 record gives the worst setup and hold path of each
  level.

8.3 Open items and weaknesses
-----------------------------

The items below were open at release 1.1.

* Row 32 of the design review was open at release 1.1 and was fixed in
  release 1.2 (section 7.2). A node reset after it has accepted its CONFIG but before
  it has accepted the prior beats of block 0, while both of its neighbours
  are held in reset, comes up without a frame. The controller's watch on
  block 0 then never starts and the chain stalls. The cause is the
  controller's rule in section 8.8 of the specification, which starts the
  watch only once every node has accepted block 0's data. A watch that
  starts at the resend and counts from the last accepted transfer is
  proposed. No run shows the case, because it stalls under the rule as
  written, and the models cannot reach it with three nodes.
* The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps. The
  node's skew of 85.4 ps at SS and 90.8 ps at FF stays within 100 ps.
* The three surviving sign-off mutants are proved equivalent under the
  specification's input rules rather than killed (``formal/``).
* The mutants of the pipeline model that survive are a credit reload of
  eight without its free-entry terms and a sender count without
  saturation. They survive because every reload finds the FIFO empty and
  no neighbour that follows the rules sends a ninth credit. The message
  model needs five nodes or more to reach the cases of review rows 17 and
  18, which rest on the testbench.
* The tiles' 205.6 mW of the node's 256.3 mW come from the first run of the
  tile testbench, not from a workload, and the SRAMs' 43.3 mW are an
  estimate (integration notes, section 6.2).
* DRC runs on a sample of windows at both levels (section 6.3).

9 Release 1.0
=============

9.1 Sign-off
------------

Release 1.0 is the layout of commit ``03b61f3``, judged by its own run
(runs r21s and n18s). The run gave ``SIGNOFF PASS`` on the tile and on the
node, and every own check passed. ``signoff run --release`` was then run
on both levels in the same tree at commit ``632d4b3``, which adds the
recorded figures to ``03b61f3`` and changes no flow input. It gave
``SIGNOFF PASS`` on the tile (29 checks, the record compared) and on the
node (31 checks, the record compared).

9.2 Hand-off views
------------------

``make handoff`` builds the views below for both levels under
``build/handoff`` and reads them back with ``scripts/check_views.py``.

===============  ==========================================================
View             Variants
===============  ==========================================================
GDS              \-
LEF              \-
Liberty          slow, typical and fast corners
Timing netlist   as written, and one with supply pins
SPEF             slow and fast corners (one set of RC rules serves both)
SDC              one for each mode
Pin order        the node only
===============  ==========================================================

On the release layout, the script of ``03b61f3`` reported ten SDC lines
that name a bit of a tile's scan bus. The script now matches such a bit by
its bus (commit ``7eafeef``). ``make handoff`` at ``632d4b3`` in the
release tree built every view of both levels, and its read-back passed.

9.3 Open items and weaknesses
-----------------------------

No item was open in ``signoff/pending``. The weaknesses below were listed
at release 1.0.

* The tile's own skew is 30.0 ps by sign-off's figure (47.7 ps at SS by the
  project's check over every register) against the plan's 20 ps, which the
  node's skew of 85.4 ps still covers.
* Rows 18, 19, 21, 23, 24 and 25 of the design review have no test.
* The three surviving mutants are proved equivalent under the
  specification's input rules rather than killed (``formal/``).
* The abort rule of section 8.8 of the specification has no model-checked
  protocol model.
