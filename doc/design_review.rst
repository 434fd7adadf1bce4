..  ==========================================================================
..  design_review.rst  Faults found in the plan and their fixes
..  ==========================================================================

==================================
Stilbite-DET node: design review
==================================

1 Review
========

The plan of the node, that is its specification with the floorplan and the
clocking, was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it in four
areas: ordinary operation, limits, errors and mode changes, and the budgets.
Only faults that a case could show were kept. The plan was corrected, and a
second reading of the corrected plan found five more cases.

2 Findings
==========

The findings are listed below. Rows 1 to 9 come from the first reading and
rows 10 to 14 from the second. Rows 15 and 16 were found in the first
layouts, and rows 26 to 31 in the first whole sign-off of the node. Row 32
was found while the testbench case of row 18 was written. Its fix changed
the controller's rules in section 8.8, which were then read on their own by
a reader who had only the requirements, the plan and sections 8.4 to 9.
Rows 33 to 37 come from the cases worked through them, and row 38 was found
while the testbench case of row 37 was written. The rules with the fix of
row 38 were read once more in the same way, and rows 39 to 43 come from
that reading. Rows 44 to 49 come from a third reading of the rules with the
fixes of rows 39 to 43, rows 50 to 52 from a fourth reading with the
fixes of rows 44 to 49, and rows 53 to 56 from a fifth reading with the
fixes of rows 50 to 52. Rows 57 to 65 come from a reading of the
specification's section on the node with three MAC units and its
floorplan by a reader who had only the requirements and those sections,
and who worked the 128-cycle block through them. Row 66 comes from a
reading of the clock gating of release 2.1 (specification, section 6.7) by
a reader who had only the requirements, the tile's sections of the
specification and interface, and the RTL change. The reader worked a gate
closed in the cycle in which a word arrives, back-to-back words and words
after long gaps, every position of a stop against a word, a reset in
mid-block and in mid-row of the Gram job, scan shift through the gated
registers, unknown data in idle cycles, and words with another user's tag
or the mark bit, for two, three and four MAC units. No functional fault
was found. The gating proof (``make proof-gating``, project checks
document, section 9) proves the ring and chain stages equal to those of
release 2.0 for every input sequence after a common synchronous reset,
with ``scan_en`` assumed low. It compares every valid bit and stop in
every cycle and each data output while its valid bit is high. On the RTL
of release 2.1 it passed for two, three and four MAC units, and each of
its known faults failed. The reader also ran the tiles of both releases
side by side in 312 simulations, in scratch work that is not part of the
repository. The MAC units had no proof. The other committed evidence is
the testbench, equivalence and gate-level runs of the release 2.1
sign-off. A fixed case is one for which the plan and the specification
were corrected.

Row 11 was closed by a link-abort rule (specification, sections 7.2, 8.4 to
8.8 and 9), which was then read on its own by a reader who had only the
requirements and the changed sections. Rows 17 to 21 come from concrete
cases worked through that rule, and rows 22 to 25 from a comparison of the
changed sections with the node RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With three MAC units and two result slots, block b + 2 could start
       only after block b had returned its END word (about 150 cycles) and
       passed its 80 chain words out of tile 15 (about 112 more). That is
       131 cycles a block against 128, and about 117 against 100 with four
       units.
     - Serious
     - Each tile holds three result slots, and block b + 3 starts once the
       chain words of block b have left tile 15 (specification, sections
       6.5 and 7.2). The bound falls to about 88 cycles. The tile gains
       about 1,120 flops and its outline was derived again.
     - The sustained workload run of the node testbench
       (``FIGURE block_cycles``, held by the specification's goal), and
       the schedule table of the specification, section 7.1.
     - Fixed, passed
   * - 2
     - A core reset alone cleared the read pointer of the load FIFO while
       three beats were queued. The fabric side then saw a false fill
       level, kept ``load_tready`` high and overwrote unread beats. A fabric
       reset alone let the parser read stale beats in mid-packet.
     - Serious
     - Each reset is synchronized into both domains. Either one clears both
       FIFO pointers, their synchronized copies and the parser's packet
       state, and ``load_tready`` stays low until both domains are out of
       reset. The minimum reset length covers the other domain's
       synchronizer (specification, section 9).
     - Node testbench, run ``resets``.
     - Fixed, passed
   * - 3
     - A node was reset while its upstream neighbour held two of its eight
       credits. Granting none after the reset leaves the link dead once
       those two are spent, and granting eight lets the neighbour hold ten
       and overrun the FIFO. The node's own count toward downstream is lost
       in the same way.
     - Serious
     - Each link carries ``sender_up`` and ``receiver_up``. The sender holds
       its count at zero while the receiver is down, and the receiver
       grants its free entries when both levels are up again. The count
       saturates at eight, and a ninth credit sets ``status_error``
       (specification, section 8.6).
     - Node testbench, run ``credits``.
     - Fixed, passed
   * - 4
     - Tiles 1 and 2 split at the root of the H-tree and share almost none
       of their 300 ps or so of clock path at the fast corner. OCV of 5%
       early and late on that path, with 20 ps of skew inside each tile,
       already exceeded the 40 ps hold allowance first planned, before any
       H-tree skew or the 10 ps hold uncertainty.
     - Serious
     - The H-tree is held to 15 ps of skew from pin to pin and the
       allowance is 70 ps. Every tile pads its exit-to-pin and
       pin-to-entry paths with about 35 ps of minimum delay at the fast
       corner (architecture, section 10).
     - The tile constraints (150 ps budgets with about 35 ps of minimum
       delay at the fast corner), and flat timing of the node at the slow
       and fast corners, hold included (release run n18s: +8.8 ps setup at
       SS, +7.5 ps hold at FF).
     - Fixed, passed
   * - 5
     - Zero priors for a first iteration arrive in about 48 core cycles,
       while the channel slots of 21 blocks take about 1,000 ns to load on
       the fabric clock, so block 0 ran on stale samples. A CONFIG for the
       next frame could also change a user's modulation while the current
       frame was still iterating.
     - Serious
     - One ready bit for each block, set once its channel slot and its 12
       sample REs are written. A CONFIG for a new frame clears the bits and
       waits until the current frame is over (specification, sections 7.2
       and 8.4).
     - Node testbench, runs ``late_load`` and ``next_frame``.
     - Fixed, passed
   * - 6
     - The strip had only M5 and M6 straps and the M7 straps covered only
       the tiles, while the M8 and M9 mesh comes down only through M7. The
       ten SRAMs (15 mW at the assumed 1.5 mW each), the top logic and the
       H-tree buffers in the channels had no path to the supply.
     - Serious
     - M7 straps over the whole die join the strip, the gap and the
       channels to the mesh, at a pitch that leaves the port tracks over
       the priors column free (architecture, section 9).
     - The power-grid and IR checks of the node's sign-off run, and the CI
       check for unconnected supplies (release run n18s: 0.73 % drop on
       ``VDD``).
     - Fixed, passed
   * - 7
     - Word 40 of block 5 arrives tagged as block 13. Block 5 never sees
       its 80th matching word, every later word mismatches, block 8 never
       starts and ``prior_tready`` stays low.
     - Moderate
     - The issue stage counts word positions. A word whose tag differs is
       marked so that no tile adds to it, keeps its position and sets
       ``status_error``, so every block closes after 80 words
       (specification, section 8.5).
     - Node testbench, run ``bad_tag``, with one bad tag at word 1, 40 or
       80.
     - Fixed, passed
   * - 8
     - Antenna row 0 came as users 0 to 7 and then as users 8 to 15 three
       cycles later. Tile 9 needs its own entry h(0, 9) before any product
       with h(0, 0..7), which had already passed it.
     - Moderate
     - The injector sends both halves of a row back to back, and every tile
       captures the whole 384-bit row before its Gram MACs (specification,
       sections 6.2 and 7.1).
     - The comparison of every Gram row with the model in the tile and
       node testbenches.
     - Fixed, passed
   * - 9
     - The requirements ask for an outline of about 1.2 : 1, and the
       planned tile is 1.03 : 1.
     - Moderate
     - Not adopted. The ratio is that of the node, the macro that is handed
       to chip integration. A 1.2 : 1 tile in the 4 x 4 array with the top
       strip on the west would make the node about 1.4 : 1, so the node is
       planned at about 1.2 : 1 and the tile follows from it.
     - The project's outline check on the node.
     - Not adopted, outline 1.17 : 1
   * - 10
     - Frames could mix. The CONFIG packet carried no iteration count, so
       the node could not tell when the last iteration of a frame was over,
       and a CONFIG for the next frame could apply between two iterations
       of the current one.
     - Serious
     - The CONFIG packet carries the iteration count I. The next CONFIG is
       held until the I x N blocks of the frame have drained, and
       ``prior_tready`` stays low after the priors of the last iteration
       until the next CONFIG applies (specification, sections 8.1 and 8.4).
     - Node testbench, run ``next_frame``.
     - Fixed, passed
   * - 11
     - A reset of one node in mid-block leaves it and its neighbour out of
       step in the chain position for good. The restart recovers the
       credits but not the word position, so every later word on that link
       is marked.
     - Serious
     - Every fall of a link level abandons the frame in the whole chain. A
       node that sees a fall drops the level that passes it on for four
       cycles and clears its frame logic, chain FIFO and tiles, keeping the
       SRAMs and ready bits. The controller resends the frame, which starts
       at block 0, word 0 (specification, section 8.8, with rows 17 to 25).
     - Node testbench, run ``aborts``. Model
       checks ``every node aborts`` and ``every node leaves the same
       words``.
     - Fixed, ``aborts`` passed
   * - 12
     - The assertion of an asynchronous reset reached registers with a
       synchronous reset as unsynchronized data.
     - Serious
     - The reset synchronizer clears its first two stages asynchronously
       and follows them with two plain stages, so every other register sees
       the assertion synchronously (specification, section 9). The minimum
       reset length of 16 ns covers it.
     - Node testbench, run ``resets``, and the clock-domain crossing check
       of sign-off.
     - Fixed, passed
   * - 13
     - After a core reset alone, the rest of an interrupted load packet was
       parsed as a new packet.
     - Serious
     - A packet-open bit on the fabric side discards the rest of the
       interrupted packet up to ``load_tlast`` (specification, section 9).
     - Node testbench, run ``resets``, in which the source continues the
       interrupted packet.
     - Fixed, passed
   * - 14
     - A reset of the sender alone could count one free FIFO entry as two
       credits, once for a word that left the FIFO while the sender was
       down and again among the free entries granted at the restart.
     - Serious
     - Words that leave the FIFO while either level is low return no
       credit, and the restart loads the pending credits with the free
       entries only (specification, section 8.6).
     - Node testbench, run ``credits``.
     - Fixed, passed

   * - 15
     - The plan gave each tile 150 ps between a ring or chain pin and its
       boundary register, and asked for at least 35 ps there at the fast
       corner. With 5% derates on the tile's clock tree, hold padding of
       about 45 ps at the fast corner costs about 100 ps at the slow one,
       so the routed tile missed setup on 518 inputs by up to 113 ps and on
       485 outputs by up to 51 ps (runs r04 to r07).
     - Serious
     - Each tile now owns 300 ps on each side, and the wire between facing
       tiles keeps 400 ps, far more than a 10 um channel or a turn of about
       130 um needs. Of the 70 ps of minimum delay that a link owes, the
       exit side takes 50 ps and the entry side 20 ps, because padding on
       the entry side took its setup slack (runs r13 to r18, row 28).
     - Tile constraints and the tile's sign-off slack, flat timing of the
       node.
     - Fixed, passed
   * - 16
     - With a 10 um margin east of the array, each turn of 515 wires
       overflowed global routing by 4,962 tracks on 2,006 edges.
     - Moderate
     - The east margin is 12 um. The channels between tiles stay at 10 um.
     - Global routing of the node.
     - Fixed, passed
   * - 17
     - In a chain of 16 nodes node 1 alone is reset in cycle s. The first
       node's ``chain_in_receiver_up`` is low from s + 3 to s + 6 and the
       last node's ``chain_out_sender_up`` from s + 42 to s + 45. Both are
       high from s + 7 to s + 41, so the controller resent the CONFIG before
       nodes 3 to 15 had aborted, their abort then closed the new frame, and
       the chain ended one frame out of step. Every position but nodes 7
       and 8 leaves such a gap.
     - Serious
     - After a fall of either end level the controller resends only once
       both levels have been high for 3(n - 1) consecutive core cycles, 45
       for 16 nodes, because the two ends fall at most that far apart
       (specification, section 8.8).
     - Model check ``resend after every fall``, a reset of each node for 1,
       4, 20 and 60 cycles, which fails with a wait of 44 cycles. Model
       check ``one-cycle wait resends too early`` shows the case.
     - Fixed, passed
   * - 18
     - Nodes 3 and 5 are held in reset, the controller resends, and node 4
       applies its CONFIG. Node 4 is then reset while nodes 3 and 5 are
       still in reset. Its falls meet levels that are already low, so no
       node aborts and neither end falls. Node 4 comes up without a frame,
       its chain FIFO fills with words of block 0 from node 3, it grants no
       more credits, and the chain stalls with no fall seen.
     - Moderate
     - The controller pulses ``core_rst_n`` of every node and resends when
       the last word of block 0 has not left the last node 2,048 core cycles
       after every node has accepted its CONFIG and the load and prior beats
       of block 0. Block 0 needs about 860 cycles for M = 2
       (specification, section 8.8).
     - Model checks ``absorbed fall reaches no end`` and ``absorbed fall
       aborts no node`` show the case. Node testbench, run ``aborts``, at
       the ports: both neighbours held in reset, the node reset after it
       has taken its CONFIG and block 0, then eight credits, eight words of
       block 0 and no output until the controller's watch expires 2,048
       cycles on, and after the reset of every node the frame bit exact.
     - Fixed, ``aborts`` passed
   * - 19
     - The priors source presents beat 21 of block 5 when the abort drops
       ``prior_tready``. AXI4-Stream makes it hold that beat, which the node
       then took as beat 0 of block 0, so every later block was one beat
       off. The abort did not list the prior writer's beat position among
       what it clears.
     - Moderate
     - The controller resets the priors source before it sends the CONFIG.
       The abort lists the prior writer's beat position (0 to 47), its
       block and iteration positions and its written bits, which the frame
       reset already cleared in the RTL (specification, section 8.8).
     - Node testbench, run ``aborts``, at the ports: the priors source
       offers a beat in mid-block of the second iteration when the abort
       drops ``prior_tready`` and holds it, the node does not take it, the
       controller resets the source before the CONFIG, and the next frame
       is bit exact. Without that source reset the frame differs from its
       first word.
     - Fixed, ``aborts`` passed
   * - 20
     - The slot count s was counted since reset, while an abort resets the
       tiles. The first block after a restart could name slot s mod 3 from
       the old count while the chain stage of every tile starts again at
       slot 0.
     - Minor
     - The abort clears s (specification, sections 7.2 and 8.8). The RTL
       already did, because the sequencer's slot count is cleared by the
       frame reset.
     - Node testbench, run ``aborts``, in the
       frame after an abort.
     - Fixed, ``aborts`` passed
   * - 21
     - Node 15 is reset after sending words 0 to 39 of block 7. The rule
       did not say what the receiver of the last node's ``chain_out`` does
       with the 40 words or with its credits.
     - Minor
     - When ``chain_out_sender_up`` falls, that receiver drops a partly
       received block, and when the level rises it loads its pending
       credits with its free entries (specification, section 8.8). Row 47
       widens the drop to every word of a frame that is resent.
     - Node testbench, run ``credits``, at the ports: the node reset as the
       last node while the controller's receiver holds the last four words
       of the first frame and the first four of the second. The receiver
       drops the second frame's four, keeps the others and reloads four
       credits, the node sends exactly four words on them, and the words
       after the restart carry the tags of the second frame's block 0 from
       word 0. A second case holds eight words of the second frame, which
       are all dropped.
     - Fixed, ``credits`` passed
   * - 22
     - The specification started the abort one cycle before the passed
       level falls and granted no credit during an abort. The receiver's
       link-up follows the frame reset, which comes one cycle later, so a
       credit decided in cycle t + 1 left together with the fall of
       ``chain_in_receiver_up`` in cycle t + 2. The upstream sender did not
       count it, but the port showed a credit with the level low.
     - Minor
     - The receiver holds back a credit while its own level is low inside
       the node, one cycle ahead of the port, so no credit leaves while
       ``chain_in_receiver_up`` is low. The specification gives the cycles
       of the level, the frame reset and the tile reset (sections 8.6 and
       8.8).
     - Node testbench, run ``aborts``, which checks every credit pulse
       against ``chain_in_receiver_up`` and failed before the change.
     - Fixed, passed
   * - 23
     - The link levels were said to rise one cycle after the tiles leave
       reset. At the ports they rise two cycles after, because the level is
       registered once more in the port.
     - Minor
     - The text gives both cycles (specification, section 9).
     - Every node testbench run, at the ports: both levels rise at the
       eighth core edge after ``core_rst_n`` rises, which is r + 2 behind
       four synchronizer stages and two reset-tree registers. The bound
       checker ``node_abort_checks``, on the RTL only because the ports do
       not show cycle r: levels low inside in r, high inside in r + 1,
       high at the ports in r + 2.
     - Fixed, passed
   * - 24
     - An abort was said to close the frame in the same way as a CONFIG,
       which reads as clearing the ready bits and loading N, I and the
       modulation codes, against section 8.8.
     - Minor
     - An abort closes the frame and restarts the counts, clears no ready
       bit and keeps N, I, the chain-head flag and the modulation codes
       (specification, section 8.4).
     - Runs ``aborts`` and ``credits``, at the ports: the CONFIG after
       every abort opens the frame as fast as the run's first CONFIG. The
       bound checker ``node_abort_checks``, on the RTL only because the
       next CONFIG replaces the kept values before the ports can show them:
       N, I, the chain-head flag and the modulation codes unchanged, no
       ready bit cleared and no frame open from the abort to the next
       CONFIG, which applies as soon as the abort has ended.
     - Fixed, passed
   * - 25
     - Each tile was said to hold ``chain_in_stop`` high in reset. The
       tile's chain stage drives it from its skid bit, which is low in
       reset, so a word sent into a tile in reset would be lost.
     - Minor
     - The specification states what the tile does, and the tile is
       unchanged. The node sends nothing into a tile in reset: its frame
       logic leaves reset one cycle before the tiles, after a core reset
       and after an abort, and has nothing to issue until a CONFIG has been
       applied and a block's END word has returned (specification,
       section 9).
     - The bound checker ``node_abort_checks``, over every node testbench
       run on the RTL only, because a word lost inside the array has no
       port of its own: no word into tile 0 in any cycle of its reset, and
       none into tiles 1 to 15 from the second cycle of theirs.
     - Fixed, passed
   * - 26
     - The node's crossing check followed the raw ``core_rst_n`` to 338 pins
       that are no flip-flop, among them SRAM enables and clock-gate
       enables, because synthesis merged the test-mode bypass of the reset
       synchronizer into the logic behind it.
     - Serious
     - The raw reset meets only ``test_mode``, in an AND gate whose output
       net is kept through synthesis, so outside test mode that gate is
       constant and the raw reset reaches the synchronizer chains alone.
     - Sign-off crossings of the node, item ``reset/core_rst_n`` (run n13).
     - Fixed, passed
   * - 27
     - The turns of the serpentine run 110 to 160 um, and the tiles' link
       outputs, driven by ``BUFx2``, left 44 tile input pins over the 315 ps
       slew limit (worst 403 ps).
     - Serious
     - Each tile drives its 515 link outputs with ``BUFx6f``, kept through
       repair, and the turns stay unbuffered at the node (floorplan,
       section 3). All 44 pins passed in run n13, but with the tile views
       of run r20 six pins were again up to 13 ps over. Their cause was a
       wire inside the tile, from a port buffer that placement had left up
       to 100 um from its pin, so each ring and chain port buffer is now
       placed beside its pin (run r21).
     - Sign-off electrical of the node (release run n18s, every pin within
       its limits).
     - Fixed, passed
   * - 28
     - The stronger link drivers left the tile's stop signal 27 ps late at
       the exit clock gate, whose clock runs 180 ps ahead of the mean, and
       the entry registers missed setup by up to 12 ps under their hold
       padding (runs r13 to r15).
     - Moderate
     - The stop signal gets 200 ps at ``chain_in_stop`` and 400 ps at
       ``chain_out_stop``, and the minimum delay of each link is split as in
       row 15.
     - Tile constraints and the tile's sign-off slack (run r18).
     - Fixed, passed
   * - 29
     - The layout spliced the top's scan flops between ``scan_in`` and each
       row's first tile, which the RTL wires straight, so the node's
       equivalence and RTL checks failed on 16 tile scan inputs.
     - Moderate
     - Each node chain enters its row's first tile from its port and runs
       through the top's band after the row's last tile, fabric flops
       first, so that ``scan_out`` takes no fabric data. The functional
       mode leaves the setup of the two long scan hops to the shift mode.
     - Sign-off equiv and rtl of the node (run n13), the project's scan
       shift check on the final netlist.
     - Fixed, passed
   * - 30
     - The node's clock skew over every register, tiles included, was 136
       ps at SS and 123 ps at FF against 100 ps. The abutted ``BUFx2``
       delay of the top branch scaled 2.5 times between corners against
       1.6 for the tile path, the lockup latches and a few registers far
       from the strip hung on early branches, and the balance was made on
       global routes, which read the H-tree up to 70 ps slow.
     - Serious
     - A line of ``BUFx12f`` cells 150 um apart delays the top branch,
       gates and outliers get delay cells, the chains are reordered by
       clock leaf with their latches, and an ECO stage balances the routed
       node on extracted wires (floorplan, section 8).
     - The project's clock skew check (run n13: 98.0 ps at SS, 99.7 ps at
       FF).
     - Fixed, passed
   * - 31
     - The node carried 14,424 hold buffers, almost all on scan hops and
       register paths between clock leaves, and its strip was 58 % full
       after routing against 52 %. The tile was 59.3 % full against 58 %.
     - Moderate
     - The chains follow the clock leaves (node hold buffers 6,650, tile
       3,627), the tile core allows 15 % growth, and the strip is sized for
       the 4,400 um2 of top cells left after routing.
     - The tile's sign-off utilization and the project's floorplan check
       on the routed node.
     - Fixed, passed
   * - 32
     - Nodes 3 and 5 are held in reset after a resend. Node 4 accepts its
       CONFIG and is reset before it has accepted the 48 prior beats of
       block 0. Its falls meet levels that are already low, it comes up
       without a frame and keeps ``prior_tready`` low, so block 0 is never
       accepted by every node, the watch of section 8.8 never starts and
       the chain stalls for good.
     - Moderate
     - The controller's watch counts from the resend and starts again
       whenever any node accepts a transfer of block 0's data, so a node
       that stops accepting also ends the wait (specification, section
       8.8). The node's RTL is not concerned.
     - Node testbench, run ``aborts``: both neighbours held in reset after
       a resend, the node reset after its CONFIG and part of the prior
       beats of block 0 (8 or more, fewer than 48), then eight credits and
       eight words of block 0, no output,
       the controller's watch expires, every node is reset and the frame
       is bit exact. With the former watch the run failed (``the
       controller's watch on block 0 did not expire on the stalled
       chain``, seed 10, the node reset after 32 prior beats). The
       controller model of five nodes fails on the case with the former
       watch and passes with the new one (specification, section 12.3).
     - Fixed, ``aborts`` passed, model passed
   * - 33
     - A fabric reset of node 9 alone loses the sample packet of block 2
       from its load FIFO. No level falls, block 2's ready bit is never
       set, node 9's chain FIFO fills and the chain stalls, and no rule of
       the controller ended it.
     - Serious
     - The controller resets the node's load source with the fabric reset.
       When the node had opened the frame, the source sends again every
       packet that followed its CONFIG, and otherwise every node is reset
       and the frame resent (specification, section 8.8). The node's RTL is
       not concerned.
     - Node testbench, runs ``resets``: the fabric reset alone at 12 points
       of a load beat's crossing and once in mid-packet, each after the
       CONFIG has opened the frame, then every packet after the CONFIG
       again and the frame bit exact. The other branch is the core reset
       of every node, which the same runs apply with both resets together.
     - Fixed, passed
   * - 34
     - Nodes 3 and 5 leave their power-up reset late. Node 4 takes the
       first CONFIG and 20 prior beats and is reset. Its falls meet low
       levels, and the first frame was not a resend, so no watch ran and
       the chain stalled as in row 32.
     - Moderate
     - After power-up the controller waits for both end levels as after a
       fall, and sends the first frame as a resend with its watch
       (specification, section 8.8).
     - Node testbench, run ``aborts``, whose neighbours leave their
       power-up reset late: the first frame sent with its watch, the node
       reset after its CONFIG and 20 prior beats, the watch expires, every
       node is reset and the frame is bit exact. With a copy of the
       testbench that armed no watch at power-up, the run failed (``the
       controller's watch on block 0 did not expire on the stalled
       chain``, seed 10, cycle 2,423). Every other run arms the watch at
       power-up, and the message model starts in the controller's wait.
     - Fixed, passed
   * - 35
     - The first fix of row 32 counted block 0's beats alone. A load source
       that sends the channel packets of every block before block 0's
       samples, at one beat every six cycles, leaves more than 2,048 cycles
       between block 0's beats on a healthy chain. The watch expired, reset
       every node and resent the same stream, so the frame never
       completed.
     - Moderate
     - The count starts again at every beat that any node accepts on its
       load or priors port, and the sources may leave no gap of 1,000
       cycles or more until block 0 has left the last node (specification,
       section 8.8).
     - Node testbench, run ``aborts``: a resend with a slow load source,
       block 0's samples 4,470 cycles after its channel packet, and no
       expiry. With a copy of the testbench whose watch counted block 0's
       beats alone, the run failed (``controller watch: block 0 has not
       left 2048 cycles``, cycle 28,990).
     - Fixed, passed
   * - 36
     - The watch's reset pulse makes both ends fall before block 0 has left
       the last node, which the rule answered with another pulse, so read
       literally the resend never came. Read the other way, the priors
       source was not reset, and a beat that it had held since node 4's
       reset became beat 0 of block 0.
     - Minor
     - The falls of the controller's own pulse belong to the same abort.
       After the pulse, of at least 16 ns, it waits for both levels,
       resets the priors source and resends without a second pulse
       (specification, section 8.8).
     - Node testbench, run ``aborts``: after each watch expiry every node is
       reset, the priors source starts again and the frame is bit exact.
       The message model's controller takes its own pulse as a fall.
     - Fixed, passed
   * - 37
     - Three statements were false or open: that a core reset of any node
       makes both ends fall (not with a node in reset between), that a
       repeated resend delays nothing (one resend after the held node is
       up), and that the pulse depends on a CONFIG sent. A CONFIG presented
       but not yet taken cannot be withdrawn, so with no pulse the node
       applies it after the abort instead of the resent frame's.
     - Minor
     - The text is corrected, and the pulse depends on a CONFIG presented
       (``load_tvalid`` high) to any node (specification, section 8.8).
     - Node testbench, run ``aborts``: the next frame's CONFIG presented
       during a core reset of the node, then the pulse of row 38 and both
       frames bit exact. The wording needs no test.
     - Fixed, passed
   * - 38
     - The pulse of row 37 was of ``core_rst_n`` alone. Node 4 is in its own
       core reset when the controller presents the next frame's CONFIG, so
       the port cannot take it. The pulse empties the load FIFOs, but the
       source still presents the beat, and node 4 takes it once it is up
       and opens the next frame in place of the resent one. A resent
       frame's CONFIG that a node in reset has not taken is taken twice in
       the same way.
     - Moderate
     - The controller's pulse is of ``core_rst_n`` and ``fabric_rst_n`` of
       every node together, and resets every load source with them, so no
       presented beat outlives it (specification, section 8.8). The node's
       RTL is not concerned.
     - Node testbench, run ``aborts``: the case above, then both frames bit
       exact. With a copy of the testbench whose pulse left the load source
       running, the run failed (``controller watch: block 0 has not left
       2048 cycles after the last beat that a node took``, seed 10, cycle
       38,292). A copy of the controller model whose pulse keeps a CONFIG
       offered to a node in reset fails (specification, section 12.4).
     - Fixed, ``aborts`` passed, model passed
   * - 39
     - A node had opened its frame, for the rule on a fabric reset alone,
       when its ``prior_tready`` had been high since its CONFIG was taken.
       Node 1 takes frame 2's CONFIG while frame 1 still takes its priors,
       so the test holds while the CONFIG waits at the parser. A fabric
       reset of node 1 alone loses it, the source sends only the packets
       after it, frame 2's data overwrites frame 1's slots while frame 1
       runs, and node 1 never opens frame 2.
     - Serious
     - The node has opened the frame whose CONFIG was presented last to it
       once it has accepted a prior beat of that frame. Otherwise the
       controller pulses both resets of every node and resends
       (specification, section 8.8). The node's RTL is not concerned.
     - Node testbench, run ``aborts``: a fabric reset alone after the node
       took the second frame's CONFIG and a prior beat of the first frame
       after it, then the pulse and both frames bit exact. With a copy of
       the testbench that sent only the packets after the second CONFIG,
       the run failed (word 80 of the first frame differs, seed 10, cycle
       38,560). Runs ``resets`` take the same decision, and their fabric
       resets must find the frame opened.
     - Fixed, passed
   * - 40
     - After a pulse the rules resent "the frame". The first node has
       applied frame 2's CONFIG and works on its block 0 while frame 1's
       last block is at node 9 when node 12 is reset. The controller's
       receiver drops the partial block, and a resend of frame 2 alone
       loses frame 1's result.
     - Moderate
     - The resend starts with the oldest frame whose last block has not
       reached the controller, and the later frames follow in order
       (specification, section 8.8).
     - Node testbench, run ``aborts``: the downstream node reset after the
       node has sent two words of the second frame, then the pulse and
       both frames bit exact. No run at one node can fail on the former
       wording, because a resend of frame 2 alone is bit exact at the node
       and the first frame's block is lost at the controller.
     - Fixed, passed
   * - 41
     - The watch counts while the controller's receiver withholds credits.
       With complete blocks held from before an abort and a solver that
       does not drain them, block 0 cannot leave the last node, and the
       watch pulses a chain that would finish.
     - Minor
     - The count is held while the controller's receiver has no free entry
       (specification, section 8.8).
     - Node testbench, run ``credits``: the node as the last node is
       reset, and the receiver stays full for 2,548 cycles after the words
       of the reload, with no expiry and the frame bit exact. With a copy of the testbench whose watch was not
       held, the run failed (``controller watch: block 0 has not left 2048
       cycles after the last beat that a node took``, seed 1, cycle
       5,047).
     - Fixed, passed
   * - 42
     - The resend was said to repeat about every 2,100 cycles while a node
       is held in reset. Each repeat comes only after the other nodes have
       taken the frame's beats and 2,048 cycles more, and with an end node
       held there is no resend at all.
     - Minor
     - The text is corrected (specification, section 8.8).
     - No test: wording.
     - Fixed
   * - 43
     - A node reset again before its levels rise was said to lose a CONFIG
       taken in between, and the next sentence said that it cannot take one.
     - Minor
     - The text says that it would lose such a CONFIG, which the node does
       not take in that window (specification, section 8.8).
     - No test: wording.
     - Fixed
   * - 44
     - The test of row 39 also counted prior beats taken before a resend.
       After an abort a node has taken prior beats of frame F, the
       resent CONFIG F is in its load FIFO, and a fabric reset of the node
       alone loses it. The controller took F as opened and sent only the
       packets after the CONFIG, so the node never opened F.
     - Serious
     - Only a prior beat accepted since the controller last presented the
       CONFIG counts (specification, section 8.8).
     - Node testbench, run ``aborts``: a fabric reset alone while the
       resent CONFIG crosses the load FIFO, then the pulse and the frame
       bit exact. With a copy that sent only the packets after the CONFIG,
       the run failed (``controller watch: block 0 has not left 2048
       cycles after the last beat that a node took``, seed 10, cycle
       43,824).
     - Fixed, passed
   * - 45
     - A node reset without a fall, while both neighbours are held in
       reset, came up without a frame, took the rest of frame F's packets
       and then the next frame's CONFIG, which applied at once. It took F's
       prior beats as the next frame's and passed block 0 on with the wrong
       data, so the watch ended without a resend.
     - Serious
     - After power-up and after every resend the controller presents no
       CONFIG of a later frame until block 0 of the resent frame has left
       the last node. The node then stalls block 0, and the watch ends the
       stall (specification, section 8.8).
     - Node testbench, run ``aborts``: the late power-up case of row 34
       with two frames, the second CONFIG held back, the watch expires and
       both frames are bit exact. With a copy that did not hold the second
       CONFIG back, the run failed (``prior_tready 1 on a node that came
       up without a frame``, seed 10, cycle 375).
     - Fixed, passed
   * - 46
     - The pulse was decided when the fall arrived, but the sources ran on
       during the wait. Node 14's source presents CONFIG L + 1 five cycles
       after node 0's fall has reached the controller, node 14 applies it
       when its abort ends, and the resent CONFIG L waits behind it.
     - Moderate
     - From the first fall that it sees until the resend the controller
       presents no CONFIG, so the CONFIGs presented before that fall decide
       the pulse (specification, section 8.8).
     - The testbench's controller presents nothing between a fall and the
       resend in every abort of runs ``aborts`` and ``credits``. A CONFIG
       presented at a node's reset is the case of row 38, which run
       ``aborts`` shows. No separate run.
     - Fixed
   * - 47
     - The controller's receiver dropped only a partly received block at a
       fall. Complete blocks of the frame that is resent stayed in it and
       were handed on after the fall, followed by the resent frame from
       block 0.
     - Minor
     - The receiver drops every word of a frame whose last block it has not
       received, and keeps the words of finished frames (specification,
       section 8.8).
     - Node testbench, run ``credits``, whose controller's receiver checks
       that it hands every word on once and in order: the second case of
       row 21. With a copy that dropped the partial block alone and the
       drop count unchecked, the run failed (``controller's receiver handed
       on word 320 where word 400 was due``, seed 1, cycle 10,031).
     - Fixed, passed
   * - 48
     - ``load_tready`` was said to rise no earlier than the link levels
       after a core reset. The two come through separate synchronizers with
       0 to 2 ns between them, and a core-side synchronizer that resolves a
       cycle late reverses the order.
     - Minor
     - The text says that the order is not guaranteed, and the controller
       does not count on it (specification, sections 8.8 and 9).
     - The testbench checks the simulated order after every core reset. No
       RTL simulation can show a late resolving synchronizer.
     - Fixed
   * - 49
     - The period of repeated resends ignored the count held by a full
       receiver (row 41).
     - Minor
     - The text counts the cycles that the watch counts (specification,
       section 8.8).
     - No test: wording.
     - Fixed
   * - 50
     - The pulse was due before block 0 "of the latest frame" had left, which
       a resend did not restart. Block 0 of F has left when node 7 is held
       in reset, and F is resent without a pulse. Node 12 is then reset, and
       its fall stops at node 7, so nodes 0 to 6 keep F open. No pulse
       follows, and the next resend gives them a second CONFIG F and
       restarts the priors under their open frame.
     - Serious
     - The pulse is due before block 0 of the latest frame has left since
       that frame's CONFIG was last presented (specification, section 8.8).
     - Node testbench, run ``aborts``: the downstream node held after block
       0 has left, the resend, a fall beyond it after the node has taken its
       CONFIG and 8 prior beats, then the pulse and the frame bit exact.
       With a copy that resent the CONFIG and restarted the priors without a
       pulse, the run failed (``status_error set with no error cause in the
       stimulus``, seed 10, cycle 46,379).
     - Fixed, passed
   * - 51
     - A controller's receiver with more entries than eight loaded all its
       free entries as credits after a rise, and credits nine and on set
       ``status_error`` at the last node.
     - Minor
     - The receiver loads no more than eight and never has more than eight
       credits granted and unused (specification, section 8.8).
     - Node testbench, run ``credits``: the node as the last node reset
       with a controller's receiver of 16 entries that holds four words,
       which loads eight credits with 12 entries free, then the frame bit
       exact. With a copy of the testbench that loaded every free entry,
       the run failed (``receiver loaded 12 credits with 12 entries
       free``, seed 1, cycle 11,777), and with its credit bound check also
       removed the node set ``status_error`` (``status_error set with no
       error cause in the stimulus``, cycle 11,787).
     - Fixed, passed
   * - 52
     - Nothing stopped the watch during the wait after a fall. With node 0
       held in reset for 10,000 cycles, the count reached 2,048 and the
       controller pulsed, and a watch that fired on every count at or above
       2,048 pulsed in every wait, so the levels never stayed high and no
       resend came.
     - Minor
     - The count stops at the first fall that the controller sees and
       starts again at the next resend (specification, section 8.8).
     - Node testbench, run ``aborts``: the node held in core reset for
       3,000 cycles while the watch runs after a resend, then the resend
       and the frame bit exact. With a copy whose watch ran on through the
       fall, the run failed (``controller watch: block 0 has not left 2048
       cycles after the last beat that a node took``, seed 10, cycle
       50,077).
     - Fixed, passed
   * - 53
     - The link was said to be up at the receiver while both levels are
       high and no abort runs. After a fall registered in cycle t the
       abort ends in cycle t + 5, while the frame logic is still held by the
       reset that the abort started. A receiver built from the text reloads
       its credits in t + 5, the frame reset clears them, and the link
       stays up with no credit granted. The RTL opens the link only with
       its frame logic out of reset.
     - Moderate
     - The link is up while both levels are high and the frame logic is out
       of reset, no earlier than cycle t + 6 (specification, section 8.6).
     - Node testbench, runs ``aborts`` and ``credits``, which check after
       every restart that the node grants exactly eight credits, and the
       pipeline model, whose registers are the RTL's. No run shows a
       receiver built from the former text, since the RTL never was one.
     - Fixed, passed
   * - 54
     - The watch count was held while the controller's receiver has no free
       entry. A receiver with more than eight entries (row 51) that holds
       eight words it does not take has free entries but grants no credit,
       so block 0 stays in the last node, the count runs on and the
       controller pulses every node with no stall in the chain.
     - Moderate
     - The count is held in every cycle in which a word waits at the output
       of the controller's receiver and is not taken (specification, section
       8.8).
     - Node testbench, run ``credits``: in the case of row 51 the
       16-entry receiver holds 12 words untaken for longer than a watch
       period, with no expiry, then the frame bit exact. With a copy of the
       testbench whose watch was held only by a full receiver, the run
       failed (``controller watch: block 0 has not left 2048 cycles after
       the last beat that a node took``, seed 1, cycle 14,085).
     - Fixed, passed
   * - 55
     - A beat presented through a pulse of ``core_rst_n`` alone was said to
       be taken once the node's levels are up. It is taken once its load
       port is up, and row 48 gives no order between the two.
     - Minor
     - The text names the load port (specification, section 8.8).
     - No test: wording.
     - Fixed
   * - 56
     - The pulse was due whenever the next frame's CONFIG had been presented
       to any node, also after a pulse had withdrawn it.
     - Minor
     - The pulse is due when the next frame's CONFIG was presented since the
       controller's last pulse (specification, section 8.8).
     - No test: wording. The testbench's controller presents no later
       CONFIG between a pulse and the resend's block 0 (row 45).
     - Fixed
   * - 57
     - The three-unit schedule gave the earliest start of block b + 3 as
       cycle 283, two cycles after block b's last chain word leaves tile
       15. The sequencer starts in that cycle, but the CONFIG word of block
       b + 3 reaches the ring four cycles later, in cycle 287. The bound on
       the last upstream word of block b was therefore 344, not 348, and
       the margin 97 cycles, not 101 (223 for two units, not 227).
     - Minor
     - The specification, section 13.5, counts both figures from the
       CONFIG words on the ring and gives 287, 344, 97 and 223, and
       287 + 35k for the nodes that hold block 3 back.
     - The block start bench (``make unit-bench``) on the node RTL. With
       three units the last word of block 0, waiting in the FIFO, enters
       the issue register in cycle 249 and leaves tile 15 in cycle 281,
       and block 3 starts in cycle 384 with that word on ``chain_in`` in
       cycle 344, in cycle 391 with it in cycles 345, 348 and 351, and in
       cycle 392 with it in cycle 352. With two units the figures are 291,
       323 and 552 with the word in cycle 512, and 553 with it in cycle
       513. The start from cycle 287 itself is not seen, because the
       period holds block 3 to cycle 384.
     - Fixed, passed
   * - 58
     - With the tile's aspect of 1.03 the three-unit node came to
       595.890 x 508.950 um, 1.171 : 1, within the check's range but short
       of the 1.2 : 1 that the node is planned at, while the floorplan
       offered only a wider strip at 41.9 % as the way to 1.2. A tile of
       aspect 1.06 (122.202 x 115.560 um) gives a node of 603.342 x
       502.470 um, 1.2008 : 1, with the strip at 52 %.
     - Minor
     - The three-unit tile is floorplanned at aspect 1.06
       (``TILE_ASPECT``), and the tile's floorplan check holds the aspect
       that the floorplan report gives within 0.03. The two-unit tile
       keeps 1.03.
     - The node's floorplan check (outline row) and the tile's aspect row
       on the layouts of release 2.0 (floorplan, section 11).
     - Fixed
   * - 59
     - Three mutants of the three-unit tile survive the sign-off mutant
       check (13, 90 and 103), and the specification listed only the
       survivor of the two-unit tile. Survivors 13 and 103 hold the share
       registers that take the last share of a MAC unit for an RE (antenna
       5 of unit 2 and antenna 6 of unit 0). The RESID1 word reads them
       four cycles after the last S issue, the bound of section 6.4. Unit
       2 has no third step, so its share of antenna 5 stays at its output
       until the read, and unit 0's share of antenna 6 is written in the
       cycle before it. A register that loads in every cycle therefore
       shows nothing at the ports.
     - Moderate
     - The specification, section 11.3, lists the survivors of both
       designs with the rules under which each is proved equivalent.
     - The mutant proofs in ``formal/tile``, run for three units
       (``formal/tile/prove.sh 3``), each with a known fault that fails.
     - Fixed
   * - 60
     - The landing checks ran only lock, design and bench of the
       three-unit node, with no early sign-off and no mutants, and the
       node's floorplan check, given the two-unit tile's abstract by
       default, failed on the three-unit node's placement (channels of
       14.8 um).
     - Moderate
     - The node's floorplan fault of ``node_m3`` runs the check through
       ``node-check-floorplan``, which names the level's own abstract. The
       README lists the steps of the three-unit levels that only ``make
       signoff`` runs.
     - ``make ci`` and ``make signoff`` (README, status).
     - Fixed
   * - 61
     - The floorplan kept the top logic at 4,400 um2 for the three-unit
       strip, a figure of cells after the tree, repair and routing. The
       routed three-unit node of run n20 held 4,597 um2 of cells in its
       strip, 52.6 %.
     - Minor
     - The floorplan, section 11, gives the routed figure. The layout of
       release 2.0, with the tile of row 58, holds 4,370 um2 (51.9 %), so
       the parameter is kept.
     - The node's floorplan check on the routed DEF of release 2.0.
     - Fixed
   * - 62
     - The floorplan said that the slew at the turn pins of a routed
       three-unit node had not been checked, while the routed node's own
       report of slew, capacitance and fanout was empty.
     - Minor
     - The floorplan gives the routed result.
     - Sign-off electrical of ``node_m3``.
     - Fixed
   * - 63
     - The floorplan's comparison said the two-unit tile was one site
       wider than section 1 gives, where both give 115.560 um.
     - Minor
     - The clause is removed.
     - No test: wording.
     - Fixed
   * - 64
     - The margin of the b + 3 rule was given only on the upstream side.
       Until the downstream node takes its first word of block b, this
       node can pass on only eight words on credits and one in the skid
       register, so a downstream node that starts block b more than about
       134 cycles later (about 260 for two units) holds block b + 3 back.
     - Minor
     - The specification, section 13.5, gives the downstream margin.
     - The block start bench (``make unit-bench``), with the RTL of a
       second node downstream whose block 0 waits for its last prior beat.
       Block 3 stays in cycle 384 while the downstream node starts block 0
       up to 134 cycles after this node, and moves to cycle 391 at 135
       (260 and cycle 553 for two units). The last word leaves tile 15 75
       cycles after the downstream node's first take. A start 150 cycles
       after gave cycle 400, 16 cycles late, where the section had said
       seven, and the section was corrected.
     - Fixed, passed
   * - 65
     - The specification gave the three-unit node 1.44 times the
       throughput of the two-unit node. That holds for the block rate only,
       because the turnaround between frames, about 240 cycles, does not
       scale. A frame of 21 blocks gains about 1.40 over one iteration.
     - Minor
     - The specification, section 13, says that 1.44 is the block rate
       and gives the gain of a frame.
     - The node testbench's workload run (``FIGURE block_cycles 128``).
     - Fixed
   * - 66
     - The chain entry clock gate of release 2.1 takes ``chain_in_valid``
       in its enable. The gate drives about 500 registers, so its clock
       runs about 130 ps ahead of the mean, and the port path then keeps
       only one buffer and one AND2 inside the tile. It became the tile's
       worst setup path (+7.0 ps in the three-unit tile at SS, +20.8 ps
       with two units), while the RTL comment still said that the port
       reached two flops and the constraints allowed for an early gate
       clock only at ``chain_out_stop``.
     - Minor
     - The RTL comment and the link budget of the constraints name the
       gate and its early clock. The budget is kept, because the path
       meets it.
     - Sign-off timing of ``tile`` and ``tile_m3`` in the release 2.1 run,
       and the gating proof (``make proof-gating``), which holds the chain
       stage with this enable equal to release 2.0's.
     - Fixed

3 Runs
======

The testbench runs named in the table pass: the node testbench's workload, resets, credits, late_load,
next_frame and bad_tag runs, and the Gram and matched-filter comparison of
both testbenches. Row 15 is closed by the tile's whole sign-off run (run
r10, SIGNOFF PASS), and row 16 by global routing of the node with no
overflow (run n05). Rows 4 and 6 rest on the node's sign-off run and flat
timing, which the README reports with their figures.

Rows 11 and 17 to 25 were settled in the specification. Only row 22
changed the RTL, in the receiver's credit return. The reference model's
self-checks pass with the new checks of rows 17 and 18, and the check of
row 17 was seen to fail with a wait of 41, 42 and 44 cycles. The node
testbench passed every run after the change (16 of 16 items), where run
``aborts`` had failed before it on a credit pulse with
``chain_in_receiver_up`` low. The node testbench's run ``aborts`` now
covers rows 11, 18, 19, 20 and 22, run ``credits`` row 21, and every run
row 23. Rows 23 to 25 also rest on assertions bound into the RTL
(``make check-bind-node``), because the ports cannot show the state that
they concern. These cases pass on the frozen RTL, and none needed a change
of it.

Rows 26 to 31 come from the first whole sign-off run of the node (run
n06) and from the project's own checks on it. They were settled in the
layout scripts and constraints, and one of them in the reset
synchronizer's RTL.

Rows 32 to 56 were settled in the controller's rules of section 8.8 and in
the testbench's model of the controller, and none changed the node's RTL.
The runs of rows 32, 34, 35, 38, 39, 41, 44, 45, 47, 50, 51, 52 and 54
failed before their changes, each on the former watch or on a copy of the
testbench with the former rule, as the rows say. The runs of rows 33 and 36
were already part of the testbench, whose controller acted as the corrected
rules now say.

Rows 57 to 65 were settled in the specification's section 13, the
floorplan's section 11 and the three-unit tile's floorplan setting, before
the layout of release 2.0. None changed the RTL. Rows 57 and 64 rest on
the block start bench, which runs the RTL of two nodes in a chain for each
unit count and checks the cycles that the rows give. It was seen to fail
with the bound taken one cycle late (``UNIT_ARGS=+bound_shift=1``) and on a
copy of ``frame_accounting`` that frees a slot one cycle late, which was
kept out of the repository.

Row 66 rests on the sign-off timing of release 2.1 and on the gating
proof, which took about a minute for each unit count. Its known faults, a
ring exit gate enabled by ``ring_in_valid`` and a chain entry gate enabled
by ``chain_in_valid`` alone, failed for two, three and four units. A copy
of the chain stage whose skid gate took the inverted stop also failed it,
and was kept out of the repository. The proof assumes ``scan_en`` low, so
shift through the gated registers rests on the scan shift check.
