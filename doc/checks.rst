..  ==========================================================================
..  checks.rst  Project checks beyond sign-off
..  ==========================================================================

================================
Stilbite-DET: project checks
================================

1 Design
========

Stilbite-DET is checked at two levels, the tile (``stilbite_tile``) and the
node (``stilbite_node``, with sixteen tile instances ``u_tile_00`` to
``u_tile_15`` and ten SRAMs), in each of its two designs: with two MAC
units (levels ``tile`` and ``node``) and with three (levels ``tile_m3`` and
``node_m3``). Sign-off judges most of what the design must
meet. The checks in this document cover the few targets that it does not
measure: shifting through the scan chains, known control outputs after
reset, the SLVT share, timing and clock skew across the hierarchy with
every tile flattened into the node, the cycle in which the node starts
block b + 3 against the chain words of block b, and the function of the
gated ring and chain stages against those of release 2.0.

Two notes of the sign-off runs lead to these checks. Equivalence and the
RTL comparison hold ``scan_en`` at 0, and ``test_mode`` too at the node, and
leave ``scan_out`` uncompared, so the scan shift check is the only check of
what the chains do in shift. The node's slack check times each tile by its
Liberty view, so the flat timing check is the only one that times the paths
across the tile boundary on both netlists together.

Every check prints its figures and ends with one line, either
``CHECK PASS name`` or ``CHECK FAIL name: reason``, and exits non-zero on
failure. A check that cannot run fails. A missing tool, file or report
section, a line that is not understood, a crash and a time-out are all
failures, never a pass or a silent skip.

The checks are run through ``scripts.mk``, and the block start bench and
the gating proof through ``verify.mk``, both of which the top ``Makefile`` includes. The simulator and the timer are reached through the make
variables ``SIMULATE`` and ``TIMING`` of ``tools/checks.mk`` (see
``tools/README.rst``). The ASAP7 Liberty and LEF files are read from
``$FLOW_HOME/platforms/asap7`` at run time. Work files go to
``CHECK_DIR`` (``build/checks``), so that checkouts on one machine keep
their own.

2 Targets
=========

The make targets are listed below. ``checks`` runs them all, and
``checks-tile`` and ``checks-node`` run one level. Every target checks the
two-unit design, and with ``VARIANT=m3`` the three-unit one, whose check
names carry the level's name (``flat_timing_tile_m3_func_ss``, for
example). ``make checks_m3`` runs all of them for ``VARIANT=m3``.

==================================  =====================================  ===========
Target                              Script                                 Time
==================================  =====================================  ===========
``check-scan-tile``, ``-node``      ``scripts/scan_shift.py``              15 s
``check-xcheck-tile``, ``-node``    ``scripts/reset_xcheck.py``            15 s
``check-vt-tile``, ``-node``        ``scripts/vt_share.py``                10 s
``check-timing-LEVEL-MODE-CORNER``  ``scripts/flat_timing.tcl``            35 s
``check-skew-LEVEL-MODE-CORNER``    ``scripts/clock_skew.tcl``             35 s
``tile-check-final``                ``scripts/check_floorplan_tile.tcl``   5 s
``unit-bench``                      ``tests/units/block_start_tb.sv``      4 s
``proof-gating``                    ``formal/tile/gating/prove.sh``        60 s
==================================  =====================================  ===========

LEVEL is ``tile`` or ``node``, MODE is ``func`` or ``shift`` and CORNER is
``ss`` or ``ff``. The times are those of the node on this machine.
``unit-bench`` runs on the RTL of both designs in one call and is not part
of ``checks``, because it needs no layout. ``proof-gating`` also runs on
the RTL alone, for the unit count of ``VARIANT``, and is part of ``checks``
because it takes about a minute.
``tile-check-final`` runs the tile's floorplan check of the landing checks
on the routed tile, whose utilization must lie within 3 points of 58 %. On
the placed tile the same script holds the floorplan's own plan to that
band: the synthesized cells, the scan swap and the growth allowance that
the floorplan report lists, over the core.

The inputs are make variables with the defaults given in the next table.

===================  ==============================================================
Variable             Default
===================  ==============================================================
``TILE_NETLIST``     ``build/tile/final.v``, else ``build/tile/place.v``
``NODE_NETLIST``     ``build/node/final.v``
``VARIANT``          empty, or ``m3`` for ``build/tile_m3``, ``build/node_m3`` and
                     the folders ``tile_m3`` and ``node_m3`` of the sign-off runs
``SIGNOFF_OUT``      ``build/signoff``, the folder of both sign-off runs
``TILE_SPEF_SS``     ``SIGNOFF_OUT/tile/parasitics/SS.spef`` where it exists
``TILE_SPEF_FF``     ``SIGNOFF_OUT/tile/parasitics/FF.spef`` where it exists
``NODE_SPEF_SS``     ``SIGNOFF_OUT/node/parasitics/SS.spef`` where it exists
``NODE_SPEF_FF``     ``SIGNOFF_OUT/node/parasitics/FF.spef`` where it exists
``NODE_REFERENCE``   ``SIGNOFF_OUT/node/timing``, holding ``MODE/CORNER/effective.sdc``
``TILE_DEF``         ``build/tile/final.def``, else ``build/tile/place.def``
``CHECK_DIR``        ``build/checks``
===================  ==============================================================

The timing scripts read sign-off's own extraction of each corner, so they
run after ``signoff run`` of both levels, as ``make signoff`` orders them.
The flow's single extraction of the node (``build/node/final.spef``) put
clock wires up to 12 ps off sign-off's and timed one port path 19 ps worse
(release run at commit ``b9801d3``, ``prior_tvalid`` to
``u_store.u_prior.accept_block[4]``).

3 Scan shift
============

``scan_shift.py`` traces every chain of a netlist and then shifts a random
pattern through all of them at once.

The trace starts at ``scan_in[i]`` and follows the net through buffers and
inverters to the next chain element: the ``SI`` pin of a scan flop, the
``D`` pin of a lockup latch, the ``scan_in`` pin of a tile instance or the
port ``scan_out[i]``. The ASAP7 scan flops (``SDFH``) have only ``QN``, so
each flop inverts, and the parity of flops and inverters gives the
expected polarity at ``scan_out[i]``. A net that reaches no element, a net
that forks to two, a loop, a chain that ends on another output, a chain
that does not end on a lockup latch and a scan flop on no chain are
failures.

The simulation is four-state and starts from X. The tile is run with
``scan_en`` high. The node is run with ``scan_en`` and ``test_mode`` high,
both resets inactive and both clock ports on one shift clock, as the
tester drives them. Functional inputs are left open, so that a chain that
depends on them shows X. A bit is applied while the clock is low, and
``scan_out`` is sampled late in the low phase, when the lockup latch is
open. The pattern is 64 bits longer than the longest chain.

The check passes when every chain gives out its pattern, with the traced
polarity and no X, after exactly its traced number of flops. Where it does
not, the script looks for the delay and polarity that explain the last 64
samples and reports them.

At the node, each tile instance is simulated as a shift register of its
traced length and polarity, followed by a latch, because the full netlist
(670,000 instances over 11,600 cycles) takes more than ten minutes. The
tile netlist itself is shifted by ``check-scan-tile``. ``--full-blocks``
simulates the tile netlists inside the node as well.

The cell models are made at run time from the Liberty functions of the
RVT, LVT and SLVT libraries by the open synthesis tool. The clock gate's
function is a state table, which it cannot read, so its model is written
by the script (``GCLK`` is ``CLK`` and a latch of ``ENA | SE`` that is open
while ``CLK`` is low). Tie, tap, filler and decap cells get models of their
own.

4 Reset from X
==============

``reset_xcheck.py`` runs the testbenches ``tb/xcheck/tile_xcheck_tb.sv``
and ``tb/xcheck/node_xcheck_tb.sv`` on the RTL, with the files listed in
``designs/LEVEL.json``, and then on the netlist when one is given. The
SRAMs and the clock gate are taken from ``tb/models``.

Nothing is initialized. Every input is driven idle from time zero, and the
reset is held for the minimum length given in the next table, then
released. The tile testbench holds ``chain_out_stop`` high, so that a
register that waits on it keeps whatever reset left in it. After a
settling time the outputs are sampled on every falling clock edge for 64
cycles of ``core_clk``.

=======  ========================================  ==========  ==================
Level    Reset                                     Settling    Clocks
=======  ========================================  ==========  ==================
Tile     ``core_rst_n`` low for 16 cycles          8 cycles    ``core_clk`` 1 ns
Node     ``core_rst_n``, ``fabric_rst_n`` 16 ns    16 cycles   1 ns and 2 ns
=======  ========================================  ==========  ==================

The outputs watched are listed below.

=======  ========================================================================
Level    Outputs
=======  ========================================================================
Tile     ``ring_out_valid``, ``chain_out_valid``, ``chain_in_stop``
Node     ``load_tready``, ``prior_tready``, ``chain_in_credit``,
         ``chain_in_receiver_up``, ``chain_out_valid``,
         ``chain_out_sender_up``, ``status_error``
=======  ========================================================================

The check passes when every sample of every watched output is 0 or 1, at
each level simulated, and the simulator exits without error.

5 SLVT share
============

``vt_share.py`` counts the standard cells of each netlist or DEF by the
suffix of their master (``_R``, ``_L`` and ``_SL``). Tap, filler and decap
cells, macros and tile instances are left out. A netlist is counted at its
top module only, so the node and the tile each give their own figure. The
check fails when the SLVT share of any level given is above 25%.

6 Flat timing
=============

``flat_timing.tcl`` times one mode at one corner in one session. It reads
the ASAP7 Liberty of the corner (SS or FF, all three Vt flavours) and the
SRAM views, the node netlist and the tile netlist, which is linked for all
sixteen instances. The top SPEF is read first, and the tile SPEF once for
each instance with ``read_spef -path u_tile_NN``. The SDC of the mode
(``constraints/node_func.sdc``, ``constraints/node_shift.sdc``) is read
after the parasitics, with ``clock_tree_built`` set and ``SIGNOFF_MODE`` in
the environment, because its port budgets count from the clock arrival that
it measures as it is read. The clocks are then propagated.

Every loaded net must carry parasitics. A net that crosses a tile boundary
is split between two SPEF files and is reported as partly annotated, so
such nets are counted apart. The check passes when the worst setup and
hold slacks of all paths are not negative.

The port budgets of the SDC count from the register nearest the mean clock
arrival. Sign-off sees the tiles through their Liberty views and counts
their clock pins into the mean. Read flat, the same SDC would take in every
tile register instead, which arrives about 50 ps later at the fast corner,
and the port paths would be timed against another reference. The script
therefore reads a copy of the node's SDC in which each clock's reference is
the register that the node's sign-off chose for the same mode and corner,
as its effective SDC names it (``NODE_REFERENCE``). It fails when that file
is missing or names no single register for a clock, and prints the
register that it took. The worst slacks of the paths between registers are
printed beside the totals.

Without a SPEF the script still times the design, with placement
estimates where a placed DEF is given (``TIMING_DEF``, one level only, which
the tile targets pass from ``TILE_DEF``) or with no wire parasitics at all,
prints a banner that says so, and fails. ASAP7 has no wire-load models.

The script takes its inputs from the environment, as listed below.

=========================  =========================================================
Variable                   Value
=========================  =========================================================
``TIMING_TOP``             top module
``TIMING_NETLIST``         top netlist
``TIMING_BLOCKS``          netlists of the blocks, such as the tile
``TIMING_SPEF``            top SPEF
``TIMING_BLOCK_SPEFS``     ``module=file`` pairs, one file for every instance
``TIMING_BLOCK_MODULES``   modules that must have a SPEF
``TIMING_SDC``             SDC of the mode
``TIMING_CORNER``          ``SS`` or ``FF``
``TIMING_DEF``             placed DEF, for estimates when no SPEF exists
``TIMING_REFERENCE``       effective SDC of the node's sign-off run for the same mode and corner
=========================  =========================================================

7 Clock skew
============

``clock_skew.tcl`` loads the design as ``flat_timing.tcl`` does and reports
the network latency of every register clock pin of each clock, tiles
included, lockup latches and SRAM clock pins among them. The skew of a
clock is the largest spread of latency on one edge. It is measured on
nominal delays, without the derates of the mode, because they would widen
the spread by a tenth of the whole latency, common trunk included, which
the slack reports credit back. The check fails when the skew of any clock
is above 100 ps, or when the design was timed without a SPEF.

8 Block start
=============

``tests/units/block_start_tb.sv`` runs the RTL of two nodes in a chain, the
node under test and a node downstream of it. ``unit-bench`` runs it once
with the files of ``designs/node.json`` and once with those of
``designs/node_m3.json``, so the unit count comes from the units package
that each list names. The SRAMs and the clock gate are taken from
``tb/models``, and ``tests/units/block_start_source.sv`` holds the load and
prior sources of each node. Work files go to ``UNIT_DIR``
(``build/units``).

Every case resets both nodes and loads one frame of four blocks with zero
data into each, block by block. The bench plays the upstream node, which
sends the 80 chain words of block 0 against the credits with the node's own
sender timing, and the receiver behind the downstream node, which takes
every word at once. Cycles count from the CONFIG word of block 0 on the
ring of the node under test. A case fails when blocks 1 and 2 miss their
period, when ``status_error`` rises in either node or when block 3 does not
start within 3,000 cycles.

The cases and the figures that they expect, which are those of the
specification, are listed below.

==================  ==================================================  ===============  ===============
Case                Stimulus and figures                                Three units      Two units
==================  ==================================================  ===============  ===============
``early``           words as early as the credits allow, with the       249, 281, 282,   291, 323, 324,
                    cycles of the last word in the issue register and   384              552
                    out of tile 15, of the free slot and of block 3
``bound``           last word on ``chain_in`` at the bound, and the     344, 384         512, 552
                    cycle of block 3
``late_N``          last word 1, 4, 7 and 8 cycles past the bound,      391, 391, 391,   553, 556, 559,
                    cycle of block 3                                    392              560
``downstream``      latest start of block 0 downstream that keeps       134, 75, 391     260, 75, 553
                    block 3 at the period, cycles from the first take
                    downstream to the last word out of tile 15, and
                    block 3 with a start one cycle later
``downstream_150``  start downstream 150 cycles after, cycle of         400              \-
                    block 3
==================  ==================================================  ===============  ===============

The downstream node's block 0 waits for its last prior beat, and the
latest start is found by bisection over the cycle in which that beat is
offered. The late words of the cases ``bound`` and ``late_N`` must also
reach ``chain_out`` 35 cycles after ``chain_in``.

Each case prints one line, ``PASS`` or ``FAIL``, with its figures and the
expected ones in parentheses. A run passes when the simulator exits 0 and
its log holds ``BENCH PASS``, a ``PASS`` line and no ``FAIL`` line, and the
target ends each run with ``CHECK PASS block_start_node`` or
``block_start_node_m3``. ``UNIT_ARGS`` passes plusargs to both runs.
``+bound_shift=1`` takes the bound one cycle late, and with it both runs
fail (case ``bound`` of the three-unit node: block 3 in cycle 391, expected
384). A copy of ``frame_accounting`` that counts a drained block one cycle
late also fails both runs (free slot in cycle 283, latest downstream start
133). Sign-off does not run the bench, so it has no entry among the faults
of section 10.

9 Gated stages
==============

``formal/tile/gating`` holds two proofs that the gated ring and chain
stages (specification, section 6.7) give the same outputs as those of
release 2.0, commit ``882ad7e``. The release 2.0 modules are kept beside
the proofs as ``tile_ring_stage_r20`` and ``tile_chain_stage_r20``, which
``reference.sh`` writes from that commit. Their submodules (the clock gate,
``residual_subtract`` and ``chain_add``) have not changed since, so both
stages of a proof read the same files of ``rtl/``. The clock gate is the
ICG model of ``tb/models``.

Both stages take the same inputs, which change after every rising edge and
may take any value. The comparison starts at the first clock edge with
``rst_n`` low, and ``scan_en`` is assumed low throughout. The outputs are
then compared as listed below.

=====  ===============================================  ==========================================
Stage  Compared in every cycle                          Compared while their valid bit is high
=====  ===============================================  ==========================================
Ring   ``ring_out_valid``, ``user_select``, the valid   ``ring_out_data``, ``config_slot``,
       bits of CONFIG, CHAN, PRIOR, RESID1, RESID2 and  ``config_block``, ``chan_antenna``,
       END, ``block_parity``, ``block_parity_next``,    ``chan_half``, ``chan_payload``,
       ``prior_code``                                   ``prior_llr``, ``prior_re``,
                                                        ``resid1_re``, ``resid2_re``,
                                                        ``resid2_payload``
Chain  ``chain_in_stop``, ``chain_out_valid``,          ``chain_out_data``
       ``read_slot``, ``read_segment``,
       ``release_valid``, ``release_slot``
=====  ===============================================  ==========================================

The chain stage's own check of the END word order is a rule of its inputs
and is removed from the proof. Each proof has three tasks, which are listed
below. A step is half a clock cycle.

=========  =====================================  =========================================  ======
Task       Ring                                   Chain                                      Must
=========  =====================================  =========================================  ======
prove      abc pdr                                smtbmc z3, k-induction over 8 steps        pass
cover      smtbmc z3, 16 steps                    smtbmc z3, 24 steps                        pass
fault      abc pdr on the known fault             abc bmc3 over 24 steps on the known fault  fail
=========  =====================================  =========================================  ======

The induction of the chain proof also compares the stages' inner
registers: the valid bits and counters in every cycle, the entry data and
slot values while the entry register holds a word, and the skid data while
the skid register is full. The fault task leaves these out, so that its
trace ends on a port. The cover of each proof is a word that leaves both
stages after an idle cycle in which the gated exit register kept the word
before it and the release 2.0 one did not. It is a RESID1 word at the ring
stage and a word that a stop held in the skid register at the chain stage.

``faults.py`` writes the known faults into the work folder. They are listed
in the next table.

=====  =======================================================  =================================
Stage  Fault                                                    Failure
=====  =======================================================  =================================
Ring   exit gate enabled by ``ring_in_valid`` instead of the    ``ring_out_data`` differs, step 5
       entry register's valid bit
Chain  entry gate enabled by ``chain_in_valid`` alone, so that  ``chain_out_data`` differs,
       a word offered while the skid register is full           step 11
       overwrites the held word
=====  =======================================================  =================================

The check was also seen to fail on two copies of the RTL that were kept out
of the repository. A chain stage whose skid gate took the inverted stop
failed its prove task at step 7, and ``proof-gating`` printed ``CHECK FAIL
gating_mac2``. Stages with every gate open, as in release 2.0, left both
covers unreached.

Neither stage depends on the unit count. ``prove.sh`` still reads the units
package of the count that it is given, 2, 3 or 4, and writes the one for
four units into its work folder ``build/formal/macN/gating``.
``proof-gating`` runs the count of ``VARIANT``, or each count in
``GATING_UNITS``, and ends each with ``CHECK PASS gating_macN`` or
``CHECK FAIL gating_macN``. The proofs are two-valued, so shift and unknown
values rest on the scan shift and reset checks. The known faults run in
every call, so the proof has no entry among the faults of section 10.

10 Faults
=========

Each check is seen to fail on one damaged input in every whole sign-off
run. The faults are ``[[fault]]`` entries at the end of
``signoff/tile.toml`` and ``signoff/node.toml``. Sign-off plants each one
in a copy of the project and its build, after it has run the same command
on the clean copy. The damage scripts and patches are in ``tests/faults``,
and work files stay in the copy's ``build/checks``. The node's flat timing
and clock skew fail on the clean layout, so both scripts are tried on the
tile in functional mode at the SS corner.

The faults are listed in the next table. The times are those of the
damaged run alone.

=====  ===========  =================================================  =======================================  ====
Level  Check        Damage                                             Failure printed                          Time
=====  ===========  =================================================  =======================================  ====
Tile   scan shift   scan input of one flop cut and tied low            ``reaches no scan input, latch or ...``  3 s
Tile   scan shift   scan enable of one flop tied low                   ``chains wrong``                         7 s
Tile   reset X      chain exit register left out of reset              ``unknown samples of the control ...``   1 s
Tile   SLVT share   every buffer and inverter swapped to SLVT          ``SLVT share above 25%``                 2 s
Tile   flat timing  setup uncertainty of 80 ps left at the SDC's end   ``setup WNS``                            2 s
Tile   clock skew   largest leaf clock buffer swapped to a delay cell  ``ps over 100.0 ps``                     5 s
Tile   floorplan    ``chain_out_valid`` placed on the west edge        ``FAIL  1 pins off their edge``          2 s
Tile   floorplan    tile floorplanned for 40 % utilization             ``utilization            FAIL``          20 s
Node   scan shift   scan input of one top flop cut and tied low        ``reaches no scan input, latch or ...``  5 s
Node   scan shift   scan enable of one top flop tied low               ``chains wrong``                         13 s
Node   reset X      sticky ``status_error`` register without reset     ``unknown samples of the control ...``   1 s
Node   SLVT share   every top buffer and inverter swapped to SLVT      ``SLVT share above 25%``                 3 s
Node   floorplan    ``status_error`` placed on the east edge           ``off the edge: status_error``           1 s
=====  ===========  =================================================  =======================================  ====

A cut scan input is found by the trace, and a tied scan enable only by the
shift simulation. The netlist damages are made by
``tests/faults/damage_netlist.py``. The tile's pin is moved in
``place.odb`` by ``tests/faults/move_tile_pin.tcl``, run through the layout
tool's make variable, and the floorplan check then runs as its own stage
with ``make -o tile-place tile-check``. The utilization fault edits the
floorplan's target in the copy and places the tile again. The levels
``tile_m3`` and ``node_m3`` carry the same faults on their own netlists and
layouts, with their commands run for ``VARIANT=m3``.
