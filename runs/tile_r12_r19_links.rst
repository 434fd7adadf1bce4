..  ==========================================================================
..  tile_r12_r19_links.rst  Scan order, link drivers and port budgets
..  ==========================================================================

==========================================================
Runs r12 to r19: scan order, link drivers and port budgets
==========================================================

These runs took the tile from 59.3 % utilization with 6,203 hold buffers
(run r10) to 57 % with 3,627, and gave its ring and chain outputs the drive
that the node's turns need. Each run is ``make tile`` on eight threads;
the figures are the flow's own after the ECO stage unless a sign-off run
is named. Runs r12 to r18 were made on scripts that were changed between
runs on top of commit 1a51761; commit 13163f1 holds the scripts of run
r19.

Scan order (r12)
================

Sign-off derates the whole clock path by 5 %, and two flops on different
leaves share only the upper part of the tree. A scan hop between leaves
therefore needs about 20 ps more hold than a hop on one leaf, and 8,768 of
the tile's 11,093 hops crossed leaves, because the chains were stitched
by location before the tree existed. The chains are now reordered after
the tree is built, leaf by leaf, which left 1,034 hops between leaves.
Hold buffers fell from 6,203 to 3,739 and utilization from 59.3 % to
58.0 %. The sign-off slack check of this run missed setup by 1.4 ps on
``ring_in_data[187]``, an input path with six hold buffers.

Link drivers (r13 to r15)
=========================

The node's first sign-off found 44 tile pins on the turns of the
serpentine over the slew limit, driven by ``BUFx2`` over 110 to 160 um.
Each of the 515 ring and chain outputs now gets a ``BUFx6f``. Repair and
hold repair shrank the drivers back to ``BUFx2`` in every stage unless they
are ``dont_touch``, and hold repair pads no net into a ``dont_touch`` cell,
so hold repair runs once with the drivers free, the drivers are sized back,
and a second pass pads what that took. The final stage fails if a driver
lost its size.

The stronger drivers moved the failures to the port budgets, as the next
table shows.

=====  =======================================  ===========  =========  ==================================
Run    Change                                   Setup (ps)   Hold (ps)  Worst path
=====  =======================================  ===========  =========  ==================================
r13    ``BUFx6f`` on every link output          -27.4        +5.2       ``chain_out_stop`` to the exit gate
r14    stop split 150 / 450 ps                  -7.5         -13.6      ``skid_valid`` to ``chain_in_stop``
r15    drivers kept through hold repair         -11.6        -4.0       ``chain_in_data`` to entry
=====  =======================================  ===========  =========  ==================================

The exit clock gate drives the whole row of exit registers, so its clock
runs about 180 ps ahead of the mean, and ``chain_out_stop`` reached its
enable 27 ps late with 300 ps inside the tile. The stop signal leaves a
register on the other side, so its 600 ps of tile time is now split
200 ps at ``chain_in_stop`` and 400 ps at ``chain_out_stop``.

Port budgets (r16 to r18)
=========================

Both port registers see the derate of the tile's whole tree against the
mean arrival, about 45 ps at the slow corner. The entry side had to carry
three hold buffers (107 ps at the slow corner) for its 35 ps of minimum
delay and then missed setup. The 70 ps of minimum delay that a link owes
was moved towards the exit side, where padding costs no setup slack.

=====  =========================================  ===========  =========
Run    Entry / exit (max, min in ps)              Setup (ps)   Hold (ps)
=====  =========================================  ===========  =========
r16    350 / 10, 250 / 60                         +0.4         -24.6
r17    300 / 20, 300 / 50                         +2.4         -15.4
r18    300 / 20, 300 / 50, stop 20 / 50           +5.2         +7.0
=====  =========================================  ===========  =========

The stop path could not be padded at the exit, because its register
drives the link driver through one inverter, so the stop signal takes
its minimum delay on the entry side (run r18). Sign-off of run r18 missed
hold in shift mode by 2.95 ps on ``chain_in_valid``, because the shift
constraints still asked for 35 ps on every link input. With the shift
mode given the functional minimum delays, ``signoff run --only
slack,clocks`` passed every item: setup +3.6 ps, hold +7.0 ps.

Run r19 moves each chain's end latch onto the leaf of its last flop, after
the node's skew check found the tile's lockup latches 80 ps ahead of its
flops. The flow ended at setup +0.4 ps and hold +7.1 ps, with 3,627 hold
buffers and 57 % utilization in a die of 115.51 x 112.32 um.

Not checked
===========

Runs r13 to r17 were judged on the flow's figures only. The whole
sign-off of the final tile is recorded separately.
