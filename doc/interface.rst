..  ==========================================================================
..  interface.rst  Node and tile ports, protocols and resets
..  ==========================================================================

==============================
Stilbite-DET node: interface
==============================

1 Design
========

The node (``stilbite_node``) meets the chip at four wide interfaces on its
west edge, in the order of the chain spine from south to north: chain in,
load, priors and chain out. The clock, reset, test and status pins lie between
these groups. The load port runs on ``fabric_clk`` and every other interface
on ``core_clk``. Every node port is registered at the boundary.

Inside the node the 16 tiles (``stilbite_tile``, instances ``u_tile_00`` to
``u_tile_15``) are joined in ring order by two 256-bit paths. The ring carries
the operands of each block from the injector and never stalls. The chain
carries the chain words from the issue stage to the output port under a
registered stop. Each tile passes both paths through an entry register and an
exit register.

Word formats, arithmetic and the block schedule are those of the functional
specification, which is cited below by section.

2 Node ports
============

The tables in this section list the node ports by interface. The clock column
names the clock that samples an input or launches an output. The reset column
gives the value of an output while the logic behind it is in reset. A dash
there marks an input, or a data output whose value is not defined while its
valid bit is low. The budget is the delay outside the node, counted from the
mean clock arrival at the port registers in the ``func`` mode, and its minimum
is zero. "Not set" marks a port for which the specification's limits give no
budget (section 9).

2.1 Chain in
------------

The chain input takes the words of the upstream node and returns credits to
it through the ports below.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``chain_in_valid``        in         1      core_clk    One-cycle pulse for each word                   \-     400 ps
``chain_in_data``         in         256    core_clk    Chain word (specification, section 5.2)         \-     400 ps
``chain_in_credit``       out        1      core_clk    One-cycle pulse for each credit returned        0      400 ps
                                                        upstream
``chain_in_sender_up``    in         1      core_clk    High while the upstream node's core is out of   \-     400 ps
                                                        reset
``chain_in_receiver_up``  out        1      core_clk    High while this node's core is out of reset,    0      400 ps
                                                        low for four cycles when an abort is passed
                                                        upstream (section 5.6)
========================  =========  =====  ==========  ==============================================  =====  =======

2.2 Load
--------

The load port is a 128-bit AXI4-Stream sink with the ports below.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``load_tvalid``           in         1      fabric_clk  A beat is offered                               \-     800 ps
``load_tready``           out        1      fabric_clk  A beat can be taken, driven from a register     0      800 ps
``load_tdata``            in         128    fabric_clk  Packet header or payload beat (specification,   \-     800 ps
                                                        section 8.1)
``load_tlast``            in         1      fabric_clk  Last beat of a packet                           \-     800 ps
========================  =========  =====  ==========  ==============================================  =====  =======

Note that ``load_tready`` is held low by either reset (section 7).

2.3 Priors
----------

The priors port is a 128-bit AXI4-Stream sink with the ports below.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``prior_tvalid``          in         1      core_clk    A beat is offered                               \-     550 ps
``prior_tready``          out        1      core_clk    A beat can be taken, driven from a register     0      550 ps
``prior_tdata``           in         128    core_clk    Four users of one RE (specification, section    \-     550 ps
                                                        8.2)
``prior_tlast``           in         1      core_clk    48th beat of a block                            \-     550 ps
========================  =========  =====  ==========  ==============================================  =====  =======

2.4 Chain out
-------------

The chain output sends words to the downstream node and takes its credits
through the ports below.

=========================  =========  =====  ==========  ==============================================  =====  =======
Port                       Direction  Width  Clock       Meaning                                         Reset  Budget
=========================  =========  =====  ==========  ==============================================  =====  =======
``chain_out_valid``        out        1      core_clk    One-cycle pulse for each word                   0      400 ps
``chain_out_data``         out        256    core_clk    Chain word (specification, section 5.2)         \-     400 ps
``chain_out_credit``       in         1      core_clk    One-cycle pulse for each credit granted by the  \-     400 ps
                                                         downstream node
``chain_out_sender_up``    out        1      core_clk    High while this node's core is out of reset,    0      400 ps
                                                         low for four cycles when an abort is passed
                                                         downstream (section 5.6)
``chain_out_receiver_up``  in         1      core_clk    High while the downstream node's core is out    \-     400 ps
                                                         of reset
=========================  =========  =====  ==========  ==============================================  =====  =======

2.5 Clocks and resets
---------------------

The clock and reset ports are listed below. Both resets are active low and
asserted asynchronously, and each is synchronized into both clock domains.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``core_clk``              in         1      \-          Core clock, 1.0 ns in ``func`` and 10 ns in     \-     \-
                                                        ``shift``
``fabric_clk``            in         1      \-          Load clock, 2.0 ns in ``func`` and 10 ns in     \-     \-
                                                        ``shift``, asynchronous to ``core_clk``
``core_rst_n``            in         1      async       Core reset                                      \-     async
``fabric_rst_n``          in         1      async       Fabric reset                                    \-     async
========================  =========  =====  ==========  ==============================================  =====  =======

2.6 Test
--------

The test ports are listed below. The scan ports are used in the ``shift``
mode, in which both clocks run at 10 ns, and ``test_mode`` and ``scan_en`` are
low in the ``func`` mode.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``scan_en``               in         1      both        Scan shift enable, and the test enable of       \-     not set
                                                        every clock gate
``test_mode``             in         1      static      Passes each reset port straight through its     \-     static
                                                        synchronizers
``scan_in``               in         16     both        Inputs of the 16 scan chains                    \-     not set
``scan_out``              out        16     both        Outputs of the 16 scan chains                   \-     not set
========================  =========  =====  ==========  ==============================================  =====  =======

2.7 Status
----------

The status port is listed below.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``status_error``          out        1      core_clk    Sticky error flag (section 8)                   0      not set
========================  =========  =====  ==========  ==============================================  =====  =======

3 Tile ports
============

The tile ports are listed below by interface. The ring and chain inputs lie on
the west edge and the outputs on the east edge at the same heights, so that
facing tiles line up. The clock, reset, test and user pins lie on the south
edge, with ``core_clk`` at its centre. For a tile port the budget is the path
inside the tile between the pin and its boundary register, given in ps as
the longest delay at the slow corner and the shortest at the fast corner. The
two tiles of a ring or chain link share 700 ps and 70 ps, and the wire
between them keeps 300 ps. The stop link shares 600 ps, and its wire keeps
400 ps. The ring and chain outputs are driven by ``BUFx6f`` for the
longest turn of the serpentine.

3.1 Ring
--------

The ring ports carry one ring word a cycle through the tile.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``ring_in_valid``         in         1      core_clk    A ring word is present                          \-     350/20
``ring_in_data``          in         256    core_clk    Ring word (specification, section 5.1)          \-     350/20
``ring_out_valid``        out        1      core_clk    ``ring_in_valid`` two cycles later              0      350/50
``ring_out_data``         out        256    core_clk    ``ring_in_data`` two cycles later, with the     \-     350/50
                                                        tile's shares taken from a RESID1 word
========================  =========  =====  ==========  ==============================================  =====  =======

3.2 Chain
---------

The chain ports carry chain words through the tile under a valid and stop
handshake.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``chain_in_valid``        in         1      core_clk    A word is offered                               \-     390/20
``chain_in_data``         in         256    core_clk    Chain word (specification, section 5.2)         \-     350/20
``chain_in_stop``         out        1      core_clk    Stop to the upstream stage, driven from a       0      230/20
                                                        register
``chain_out_valid``       out        1      core_clk    A word is offered                               0      310/50
``chain_out_data``        out        256    core_clk    Chain word, with the tile's values added to     \-     350/50
                                                        its own words
``chain_out_stop``        in         1      core_clk    Stop from the downstream stage                  \-     370/50
========================  =========  =====  ==========  ==============================================  =====  =======

A tile in reset drives ``chain_in_stop`` low and takes no word.

3.3 Clock, reset, test and user
-------------------------------

The remaining tile ports are listed below.

========================  =========  =====  ==========  ==============================================  =====  =======
Port                      Direction  Width  Clock       Meaning                                         Reset  Budget
========================  =========  =====  ==========  ==============================================  =====  =======
``core_clk``              in         1      \-          Tile clock                                      \-     \-
``core_rst_n``            in         1      core_clk    Synchronous reset, active low, from the node's  \-     not set
                                                        register tree
``scan_en``               in         1      core_clk    Scan shift enable, and the test enable of       \-     not set
                                                        every clock gate
``scan_in``               in         4      core_clk    Inputs of the four scan chains                  \-     not set
``scan_out``              out        4      core_clk    Outputs of the four scan chains, each through   \-     not set
                                                        a lockup latch
``tile_user``             in         4      static      User u of the tile, tied at the node to its     \-     static
                                                        ring position
========================  =========  =====  ==========  ==============================================  =====  =======

4 Registers
===========

4.1 Node
--------

The node has no register map. Its configuration arrives in CONFIG packets on
the load port, and the rest of its state follows from the streams and the link
levels. The state that can be seen at the ports is listed below. A cleared
register holds zero, and a cleared FIFO is empty.

==========================  ============  ========================================  ========================
Register                    Range         Changed by                                Cleared by
==========================  ============  ========================================  ========================
Frame blocks N              1 to 21       CONFIG header [8:4]                       core reset
Iterations I                1 to 15       CONFIG header [12:9]                      core reset
Chain head                  1 bit         CONFIG header [13]                        core reset
Modulation codes            16 x 2 bits   CONFIG header [47:16]                     core reset
Frame active                1 bit         Set when a CONFIG applies, cleared when   core reset, abort
                                          the frame has finished
Ready bits                  1 a block     Set when the block's CHANNEL and SAMPLES  core reset, a CONFIG
                                          packets have both been written            that applies
Block and iteration counts  0 to N - 1,   Blocks started and priors blocks taken    core reset, abort, a
                            0 to I - 1                                              CONFIG that applies
Priors waiting              0 to 2 beats  Priors beats taken, memory writes made    core reset, abort, a
                                                                                    CONFIG that applies
Slot count s                0 to 2        Each block sent (slot s mod 3)            core reset, abort
Load FIFO                   0 to 8 beats  Load beats in, parser out                 either reset
Packet-open bit             1 bit         Set by a header beat without              fabric reset
                                          ``load_tlast``, cleared by
                                          ``load_tlast``
Link level inputs           2 x 2 bits    ``chain_in_sender_up`` and                core reset
                                          ``chain_out_receiver_up``, registered
                                          at the port, and their values one cycle
                                          earlier
Abort counts                2 x 0 to 4    Loaded with 4 by a fall of a registered   core reset
                                          level, then counted down
Chain FIFO                  0 to 8 words  Words on ``chain_in`` in while the link   core reset, abort
                                          is up, issue out
Issue position              0 to 79       Each word issued                          core reset, abort
Pending credits             0 to 8        Restart, words leaving the chain FIFO,    core reset, abort,
                                          credits sent                              while the link is down
Sender skid and position    1 word,       Words taken from tile 15                  core reset, abort
                            0 to 79
Credit count                0 to 8        ``chain_out_credit`` in, words sent       core reset, while
                                                                                    ``chain_out_receiver_up``
                                                                                    or
                                                                                    ``chain_out_sender_up``
                                                                                    is low
``status_error``            1 bit         Error events (section 8)                  core reset only
==========================  ============  ========================================  ========================

The abort of this table is the four-cycle frame reset of section 5.6, which
reaches the top's frame logic one cycle after the abort count is loaded and
the tiles one cycle later. The configuration (N, I, chain head, modulation
codes), the ready bits, the load FIFO and the parser's packet state are kept
by an abort.

4.2 Tile
--------

The tile state that can be seen at its ports is listed below. The valid bits,
counts and slot flags are cleared by the tile's ``core_rst_n``.

==========================  ================================================================
Register                    Contents
==========================  ================================================================
Ring entry and exit         One ring word each, so a ring word takes two cycles
Chain entry and exit        One chain word each, so a chain word takes two cycles unstalled
Chain skid                  One chain word, taken while ``chain_in_stop`` rises
Chain stop                  Drives ``chain_in_stop``
Chain position              0 to 79, counted from reset, 80 words to a block
Result store                Three slots of 28 values, each with its block number, readable
                            once the block's END word has passed the tile and released after
                            position 79
Block capture               Own modulation code, block number and slot from the CONFIG ring
                            word
==========================  ================================================================

5 Protocols
===========

5.1 Load port
-------------

The load port carries ``tvalid``, ``tready``, ``tdata`` and ``tlast`` and no
other AXI4-Stream signal. A beat is transferred at a rising edge of
``fabric_clk`` at which ``load_tvalid`` and ``load_tready`` are both high.
``load_tready`` is driven from a register and does not depend on
``load_tvalid`` in the same cycle, so it can be high while no beat is offered.

The beats pass an asynchronous FIFO of eight entries into ``core_clk``, where
the parser reads them in order. ``load_tready`` is low while the FIFO is full
and while either domain is in reset. The packets are CONFIG, CHANNEL and
SAMPLES, with the types, lengths and fields given in the specification,
section 8.1 (Load packets). The parser writes CHANNEL and SAMPLES packets into
the memories at the addresses given in its section 8.3 (Memories). A block's
ready bit is set once its CHANNEL and SAMPLES packets have both been written
since the frame's CONFIG, in either order.

A packet with an unknown type, a field out of range or a wrong length sets
``status_error``, and its beats are discarded up to ``load_tlast``. A bad
CONFIG is discarded when the parser reads it, also while a frame runs, and is
never held. Nothing that it carried is marked as written. The ranges are fixed
by the packet format, not by the frame: N of 1 to 21, I of 1 to 15 and a
SAMPLES block of 0 to 20. Every CHANNEL block number (0 to 31) is in range. A
wrong length is a ``load_tlast`` before the last beat of the type, or none on
that beat, and in the second case the beats are discarded up to the next
``load_tlast``.

5.2 Priors port
---------------

The priors port is a sink of the same kind on ``core_clk``, with a registered
``prior_tready``. Its beats are those of the specification, section 8.2
(Priors), 48 to a block with ``prior_tlast`` on the 48th. The blocks arrive in
processing order, iteration 0 blocks 0 to N - 1, then iteration 1, and so on
to iteration I - 1, so a frame has I x N blocks of priors. A ``prior_tlast``
on another beat, or none on the 48th, sets ``status_error``, and the count of
48 beats still decides where each block ends.

``prior_tready`` is held low:

* while the core is in reset,
* while a priors write waits for an injector read of its macro (section 6.1),
* while the next beat belongs to block b of iteration i + 1 and iteration i has
  not yet read block b,
* after the last beat of the frame's last iteration, until the next CONFIG
  packet applies.

5.3 Chain link
--------------

Nodes are joined by the chain link. The node is the receiver on ``chain_in``
and the sender on ``chain_out``. A word is a one-cycle pulse on ``valid`` with
the word on ``data``, and a credit is a one-cycle pulse on ``credit``. Each
pulse is one word or one credit, so back-to-back pulses are separate words or
credits. The link has no ready signal. The receiver has a FIFO of eight
entries, and a sender holds at most eight credits.

The sender drives ``sender_up`` and the receiver ``receiver_up``. Each is
high while the core of its own node is out of reset, except for the four
cycles in which an abort passes a fall on through it (section 5.6). Both
input levels are registered at the port, and the rules below use the
registered values. At the receiver the link is up while the registered
``chain_in_sender_up`` and the node's own ``chain_in_receiver_up`` are high
and the node's frame logic is not held by an abort. A restart is the first
cycle in which the link is up after it was down, the first rise after a reset
included.

The node follows these rules as a receiver:

* A word that arrives while the link is up enters the FIFO, unless the FIFO
  held eight words at the start of that cycle. Such a word is lost and sets
  ``status_error``.
* A word that arrives while the link is down is dropped and sets no error,
  because its sender may have sent it before a fall reached it.
* At a restart the pending credits are loaded with the number of free FIFO
  entries left after that cycle's arrivals and departures, and a word that
  leaves in that cycle adds nothing more.
* While the link is up, each word that leaves the FIFO adds one pending
  credit, and one pending credit is sent a cycle on ``chain_in_credit``.
* While the link is down, no credit is sent and words that leave the FIFO
  add none. Pending credits that are left when the link goes down are never
  sent, because the next restart loads the count afresh.

The node follows these rules as a sender:

* The credit count is zero while the registered ``chain_out_receiver_up`` or
  the node's own ``chain_out_sender_up`` is low, and credit pulses are then
  not counted. An abort that leaves ``chain_out_sender_up`` high does not
  clear the count, because the downstream node may grant its credits before
  this node's abort has ended.
* Otherwise each credit pulse adds one and each word sent takes one. A word
  is sent only when the count is above zero, never while the node's frame
  logic is held by an abort, and never in the cycle before
  ``chain_out_sender_up`` falls.
* The count saturates at eight. A credit that arrives while the count is
  eight sets ``status_error`` and is dropped, and a word sent in that cycle
  still takes one credit.
* While the sender may not send, tile 15 still hands its words over, and they
  are dropped, so the tile chain drains during an abort.

The issue stage keeps the words of a block in the FIFO until that block's END
ring word has returned from tile 15. It then sends the block's 80 words into
tile 0 in the order of the specification, section 5.2 (Chain words), and
checks each tag against its position (section 6.2). A chain-head node issues
80 words a block itself, with the expected tags, the mark bit clear and zero
values. Its receiver works as on any node, and its issue stage takes the
words that arrive on ``chain_in`` from the FIFO and drops them, with no tag
check and no error.

A word on ``chain_in`` in cycle 0 is on ``chain_out`` in cycle 35 when the END
word of its block has already returned and no stage stalls. The stages are the
input port register, the issue register, the two registers of each of the 16
tiles and the output port register.

5.4 Tile chain
--------------

Inside the node the chain runs from the issue stage through tiles 0 to 15 to
the output port register. A word is transferred at a rising edge at which the
sender's valid is high and the receiver's stop is low, and a sender keeps an
offered word unchanged until it is transferred. Stop is driven from a
register, so a stage still takes the word offered in the cycle in which its
stop rises, and the tile's skid register holds it. Without a stall a word
takes two cycles through each tile.

The tile's chain stage counts word positions from reset, 80 to a block, and
works on the oldest slot of its result store. The word at position p gets the
slot's six values of segment p mod 5 added, each with saturation to 20 bits,
when its user field equals ``tile_user``, its block field equals the slot's
block, its segment field equals p mod 5 and its mark bit is clear
(specification, section 6.6). Every other word, a marked one included, passes
unchanged, and the header of a word is never changed by a tile. After
position 79 the slot is released.

Because the issue stage sends the words of a block only after the block's END
word has returned, a tile never sees a chain word of a block whose slot is not
yet readable.

5.5 Ring
--------

The ring carries ring words (specification, section 5.1) from the injector
through tiles 0 to 15 and back to the injector in 35 cycles. It has no
back-pressure. A word on ``ring_in_data`` with ``ring_in_valid`` high is on
``ring_out_data`` two cycles later. A RESID1 word has the tile's shares of its
RE taken from all eight antennas (specification, section 4.2), and every other
word passes unchanged. The tile captures CONFIG, CHAN, PRIOR and RESID2 words
as in the specification, section 6.2 (Capture). It must meet the bounds of the
specification's section 6.4 (Timing rules), because the injector's template
of its section 7.1 counts on them and the ring cannot wait.

5.6 Link abort
--------------

A fall of a link level abandons the frame in the whole chain, under the rule
of the specification, section 8.8 (Link aborts). The node registers both
input levels at their ports and compares each with its value one cycle
earlier. Cycle t below is the first cycle in which a registered level reads
low after it read high.

==============================  ===============================  ================================
Event                           Fall on ``chain_in_sender_up``   Fall on ``chain_out_receiver_up``
==============================  ===============================  ================================
Abort count loaded with 4       end of cycle t                   end of cycle t
Level dropped at the port       ``chain_out_sender_up``,         ``chain_in_receiver_up``,
                                cycles t + 2 to t + 5            cycles t + 2 to t + 5
Top's frame logic held          cycles t + 2 to t + 5            cycles t + 2 to t + 5
Tiles held in reset             cycles t + 3 to t + 6            cycles t + 3 to t + 6
==============================  ===============================  ================================

A node never drops the level on which a fall reached it. A fall that comes
while a count runs loads it again, so an abort ends four cycles after the
last fall that it saw, and falls on both links run both counts at once. The
abort clears the state that section 4.1 marks, and the tiles lose every word
and result that they hold. The link then restarts with an empty FIFO and
eight credits (section 5.3), and ``prior_tready`` stays low until the next
CONFIG applies. That CONFIG opens a frame at block 0 and word position 0 on
both ends of every link. A core reset drops both levels of the node from its
first cycle until one cycle after every tile has left reset, and each
neighbour takes the fall as an abort.

6 Where requests meet
=====================

6.1 Memories, frames and packets
--------------------------------

The table below gives the outcome wherever requests can meet on a memory, a
frame or a result slot, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - An injector read and a write on one SRAM macro in one cycle
     - The read is made and the write waits. A waiting priors write holds
       ``prior_tready`` low until it is made. A waiting channel or sample
       write stops the parser, and ``load_tready`` falls once the load FIFO
       is full.
   * - Two writes on one macro
     - Cannot occur. The parser writes only the channel and sample macros,
       and the priors port only the priors macros.
   * - Priors of block b for iteration i + 1 against the read of block b in
       iteration i
     - The first beat of the new priors is not taken until iteration i has
       read block b, so every iteration reads its own priors.
   * - Priors, CHANNEL and SAMPLES of one block
     - The order is free. The block starts once all three are written
       (specification, section 7.2).
   * - A CONFIG of a new frame against the blocks in flight
     - The CONFIG is held at the parser until the current frame has
       finished, that is until the chain words of the last block of its last
       iteration have left tile 15. The blocks in flight finish under the old
       configuration.
   * - A CONFIG of a new frame against the iterations still to come
     - Every remaining iteration of the current frame runs first, under the
       old configuration. The load beats behind the CONFIG wait with it. The
       held CONFIG has left the load FIFO, so the port takes eight beats
       behind it before ``load_tready`` falls. When the CONFIG
       applies it clears every ready bit, sets N, I, the chain-head flag and
       the modulation codes, and restarts the block and iteration counts.
   * - A CONFIG after reset
     - No frame is open, so it applies at once.
   * - A CONFIG that waits at the parser when an abort starts, or reaches
       the parser during the abort
     - It is held while the top's frame logic is held, and applies in the
       first cycle after that, as after reset.
   * - Priors against an abort
     - ``prior_tready`` is low from the first cycle in which the frame logic
       is held (cycle t + 2 of section 5.6), and the beats that wait for the
       memory are dropped. The port stays closed
       until the next CONFIG applies, and its first beat is then block 0 of
       iteration 0.
   * - A CHANNEL or SAMPLES packet during an abort
     - It is written as usual, and the ready bits are kept. The next CONFIG
       clears them, so the packets of the new frame must follow that CONFIG.
   * - Priors after the last iteration of a frame
     - ``prior_tready`` stays low until the next CONFIG applies. The next
       priors are then block 0 of iteration 0 of the new frame.
   * - A CHANNEL or SAMPLES packet that rewrites a slot of the current frame
     - The order is free. The new data take effect for blocks that start
       after the write is complete. A block that is read during the write
       may use old and new data, down to single macro words of one row or
       RE.
   * - A CHANNEL or SAMPLES packet for a block at or above N
     - The packet is written without error, and no block of the frame reads
       it.
   * - A frame whose blocks are not all loaded when the next CONFIG reaches
       the parser
     - The frame cannot finish, because the packets that it waits for are
       queued behind the held CONFIG, and the load port stays stalled until
       a reset or a link abort. Every CHANNEL and SAMPLES packet of a frame
       must therefore precede the next CONFIG.
   * - Results of block b + 3 against the result slot of block b
     - Block b + 3 starts only after the chain words of block b have left
       tile 15, which has released that slot in every tile.

6.2 Chain link
--------------

The table below gives the outcome of the cases that meet on the chain FIFO,
the tags and the credits.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A word whose tag differs from the block, user and segment of its
       position
     - The issue stage sets its mark bit and sets ``status_error``. The word
       still takes its position and passes every tile unchanged, so the
       block still closes after 80 words.
   * - A marked word whose tag matches its position
     - It passes unchanged and does not set ``status_error`` here.
   * - A word at a full chain FIFO
     - The word is lost and sets ``status_error``. It takes no position, so
       every later word of the link lands one position early and is marked.
   * - A credit at a count of eight
     - It sets ``status_error``, is dropped, and the count stays at eight.
       A word sent in the same cycle still takes one credit.
   * - A credit while ``chain_out_receiver_up`` or ``chain_out_sender_up``
       is low
     - It is not counted and sets no error.
   * - A credit during an abort that leaves ``chain_out_sender_up`` high
     - It is counted, so a downstream node that restarts first keeps the
       credits that it grants.
   * - A word that arrives while the link is down
     - It is dropped and sets no error.
   * - A word that leaves the chain FIFO while the link is down
     - It returns no credit.
   * - Pending credits when the link goes down
     - They are not sent. The restart loads the free entries instead.
   * - The words in the chain FIFO, the tiles and the sender's skid when an
       abort starts
     - They are dropped without an error. Tile 15 hands its words to the
       sender during the abort, which drops them, so no stage stays stalled.
   * - A word that the upstream node sends in its last cycle before it sees
       a fall of ``chain_in_receiver_up``
     - It reaches the port register two cycles after the fall, while the
       level is still low, and is dropped.
   * - A fall on each link, or a second fall while an abort runs
     - Both counts run, or the count is loaded again. Each level stays low
       for four cycles after the fall that dropped it, and the frame logic
       is held until both counts have ended.
   * - A credit that the receiver would decide in cycle t + 1 of an abort
       passed upstream
     - It is not sent. The receiver holds back credits while its own level
       is low inside the node, one cycle ahead of the port, so no credit
       leaves while ``chain_in_receiver_up`` is low.
   * - A fall on a level that rises again within the abort
     - The abort runs its four cycles. The link restarts only once the
       node's own levels are high again and its frame logic is released.

A link restart after an abort recovers the credits and the word position on
both ends. When the upstream node alone is reset, ``chain_in_sender_up``
falls, and the node aborts and drops ``chain_out_sender_up`` for four cycles,
which the downstream node takes in turn. When the downstream node alone is
reset, ``chain_out_receiver_up`` falls, and the node drops
``chain_in_receiver_up`` for four cycles towards the upstream node. In both
cases every node of the chain abandons the frame, and the first CONFIG after
the abort opens the next one at block 0 (the specification, section 8.8,
gives the controller's part).

6.3 Saturation
--------------

The saturation points of the datapath are listed below. Where a result depends
on the order of the operations, the order is fixed.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Point
     - Specification
     - Order
   * - TANH clamped to +-255, var not below 0, v(n) up to 65535, vbar up to
       2047
     - 3.1 to 3.3
     - One operand, no order
   * - G20(k) and W(k) to 20 bits
     - 4.1
     - G(k) is an exact sum, so its order is free
   * - s(a, n) to 15 bits
     - 4.2
     - One product, no order
   * - Residual r(a, n) to 15 bits at every tile
     - 4.2
     - Fixed by the ring, tile 0 first
   * - Z(n) to 20 bits
     - 4.3
     - The sum is exact before rounding, so the order of the MAC units'
       partial sums is free
   * - Chain value to 20 bits at each node
     - 4.4
     - Each value is added once in each node, so the order is that of the
       nodes along the chain
   * - Sender credit count at eight
     - 8.6
     - A ninth credit sets ``status_error``

7 Resets
========

7.1 Assertion, length and release
---------------------------------

Both resets are active low and asserted asynchronously. Each is synchronized
into its own domain and into the other one. The synchronizer clears its first
two stages asynchronously and follows them with two plain stages, so every
other register sees the assertion synchronously and resets synchronously. The
tiles take the core reset through a register tree. Each reset must be held low
for at least 16 ns, which covers eight cycles of ``fabric_clk`` and the other
domain's synchronizer. A release reaches the logic of each domain after the
four stages of its synchronizer.

7.2 One domain alone
--------------------

The table below gives what a reset of one domain alone does at each
interface. A reset of both does both.

===============  =========================================  =============================================
Interface        ``fabric_rst_n`` alone                     ``core_rst_n`` alone
===============  =========================================  =============================================
Load             ``load_tready`` falls after the second     ``load_tready`` falls after the second rising
                 rising edge of ``fabric_clk`` that         edge of ``fabric_clk`` that follows the
                 follows the assertion and stays low until  assertion and stays low until both domains
                 both domains are out of reset. A beat      are out of reset. A beat taken at those two
                 taken at those two edges is lost with the  edges is lost with the FIFO. The load FIFO is
                 FIFO. The load FIFO, its synchronized      cleared and the beats in it are lost. If a
                 pointers and the parser's packet state     packet was open at the port, its remaining
                 are cleared, so queued beats and a CONFIG  beats are taken and discarded up to
                 held at the parser are lost. The first     ``load_tlast`` without setting
                 beat after the release is taken as a       ``status_error``. The configuration and ready
                 packet header.                             bits are cleared, so a new CONFIG and the
                                                            frame's packets must follow.
Priors           No effect.                                 ``prior_tready`` is low. The counts restart,
                                                            so the priors start again at block 0 of
                                                            iteration 0 of the next frame.
Chain in         No effect.                                 ``chain_in_receiver_up`` is low and no credit
                                                            is sent. Words that arrive are not taken and
                                                            set no error. The FIFO is emptied, so the
                                                            restart after the release grants eight
                                                            credits. The upstream node takes the fall as
                                                            an abort and passes it upstream.
Chain out        No effect.                                 ``chain_out_sender_up`` and
                                                            ``chain_out_valid`` are low, the words in the
                                                            tiles and the output register are dropped and
                                                            the credit count is cleared. The downstream
                                                            node takes the fall as an abort and passes it
                                                            downstream.
Status           ``status_error`` is kept.                  ``status_error`` is cleared.
===============  =========================================  =============================================

Neither reset affects the test ports.

7.3 First transfer after reset
------------------------------

No port accepts a transfer while the logic behind it is in reset. The first
transfer that each interface can take after a release is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - First transfer
   * - Load
     - At the first edge of ``fabric_clk`` at which ``load_tready`` is high.
       It rises only once both resets have been released in the fabric
       domain. After a core reset alone in mid-packet, the first beats taken
       are the rest of the interrupted packet, which are discarded.
   * - Priors
     - At the first edge at which ``prior_tready`` is high. It stays low
       after reset until the first CONFIG packet has applied.
   * - Chain in words
     - In any cycle in which the link is up, which is no earlier than the
       restart. A word that arrives before it is dropped without an error,
       and a sender that keeps to the protocol sends none before the first
       credit.
   * - Chain in credits
     - The first credit is sent at the restart, in the first cycle in which
       ``chain_in_sender_up`` and ``chain_in_receiver_up`` are both high, or
       later.
   * - Chain out credits
     - A credit is counted in any cycle after the core reset is released in
       which the registered ``chain_out_receiver_up`` and the node's own
       ``chain_out_sender_up`` are high.
   * - Chain out words
     - The first word follows the first counted credit.

7.4 Test mode
-------------

In ``test_mode`` each synchronizer passes the level of its reset port straight
through, so the ports assert and release the resets directly, and the link
levels rise at the ports at the fourth ``core_clk`` edge after a release of
``core_rst_n``, instead of the eighth. The design has full scan, with 16
chains in the node and four in each tile, and every clock gate takes
``scan_en`` as its test enable.

8 Status
========

``status_error`` is a sticky flag on ``core_clk``. It is set by any of the
events below and stays high until ``core_rst_n`` is asserted. Neither
``fabric_rst_n``, a CONFIG nor a link abort clears it.

================  ==============================================================  =============
Source            Event                                                           Specification
================  ==============================================================  =============
Load packet       Unknown type, field out of range or wrong length                8.1
Priors            ``prior_tlast`` on a beat other than the 48th, or none on the   8.2
                  48th
Chain tag         A word whose block, user or segment differs from its position   8.5
Chain FIFO        A word that arrives at a full FIFO                              8.6
Credit            A credit that arrives at a count of eight                       8.6
================  ==============================================================  =============

Nothing else sets it. In particular, the discard of an interrupted load packet
after a core reset, a word that arrives while the link is down, a credit while
either level of the chain output is low, a link abort with the words that it
drops, and a marked word whose tag matches leave it unchanged.

9 Open points
=============

Channel slots 21 to 31 can be written by a CHANNEL packet but are read by no
frame, because a frame holds at most 21 blocks. The budgets of
``status_error``, the scan ports and the tile's ``core_rst_n`` are the
project's choice and are given with the constraints.
