..  ==========================================================================
..  specification.rst  Stilbite-DET node functional specification
..  ==========================================================================

===========================================
Stilbite-DET node: functional specification
===========================================

1 Design
========

Stilbite-DET is one node of a chained uplink MMSE turbo detector for a
128-antenna, 16-user radio. Sixteen nodes form a daisy chain, and each node
owns eight antennas. On every outer iteration the node adds two local results
to the words that arrive from upstream: the matched filter of the
interference-cancelled residual and the variance-weighted Gram row of every
user, both summed over its own eight antennas.

The node contains 16 copies of one hardened tile (``stilbite_tile``, one tile
for each user, instances ``u_tile_00`` to ``u_tile_15`` in ring order) and a
top level (``stilbite_node``) with 10 SRAMs. The sizing parameter is
``MAC_UNITS`` (M), the number of complex MAC units in each tile, which
``stilbite_pkg`` takes from the units package that a design's file list
names (``rtl/units/mac2`` or ``rtl/units/mac3``). It may be 2, 3 or 4, and
the block period is then P = 16 + 336 / M cycles (184, 128 or 100). The
node of releases 1.0 to 1.3 has two units, and the node of section 13 has
three.

Every number below is exact. The reference model in ``model/`` computes the
same integers, so the RTL is compared with it bit for bit.

2 Arithmetic
============

2.1 Rounding and saturation
---------------------------

Two operators are used throughout. ``rnd(x, s)`` divides the integer x by
2^s and rounds to nearest, ties away from zero:

=========  ==========================================
Case       ``rnd(x, s)``
=========  ==========================================
s = 0      x
x >= 0     (x + 2^(s-1)) >> s
x < 0      -((-x + 2^(s-1)) >> s)
=========  ==========================================

``sat(x, w)`` clamps x to the signed w-bit range
[-2^(w-1), 2^(w-1) - 1]. Both act on the real and imaginary parts
separately. Complex products are exact:
x * y = (xr yr - xi yi) + j (xr yi + xi yr), and
conj(x) * y = (xr yr + xi yi) + j (xr yi - xi yr).

2.2 Formats
-----------

The formats of the stored and transported values are listed below.

===================  ================================  ==================
Value                Format                            Symbol
===================  ================================  ==================
Channel estimate     12-bit signed I and Q             h(a, k)
Sample               12-bit signed I and Q             y(a, n)
Prior LLR            5-bit signed, six per user/RE     L0 .. L5
Soft symbol          12-bit signed I and Q, 1.0=1024   xs(n)
Symbol variance      unsigned, 1.0 = 65536             v(n)
Average variance     unsigned 11-bit, 1.0 = 2048       vbar
Residual             15-bit signed I and Q             r(a, n)
Interference share   15-bit signed I and Q             s(a, n)
Chain value          20-bit signed I and Q
===================  ================================  ==================

Here a is the antenna (0 to 7), k the user (0 to 15), u the tile's own user
and n the resource element (RE) of the block (0 to 11).

3 Soft-symbol mapper
====================

3.1 LLR table
-------------

A positive LLR favours bit value 0, which maps to the positive level. Each
LLR L is first turned into t = TANH[L], which is round(256 tanh(L / 4))
clamped to +-255. The table is symmetric, TANH[-L] = -TANH[L], and
TANH[-16] = -255.

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
L     0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
TANH  0     63    118   163   195   217   232   241   247   250   253   254   255   255   255   255
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

3.2 Levels of one dimension
---------------------------

The in-phase dimension uses (L0, L2, L4) and the quadrature dimension
(L1, L3, L5), with t0, t1, t2 the table values of these three LLRs. The
modulation code of the user (section 6.2) selects the formulas below, which
give the mean level a (1.0 = 256) and the mean square level e
(1.0 = 65536) of one dimension before normalization.

==========  ====  ==================================================  ============================================
Modulation  Code  Mean level a                                        Mean square e
==========  ====  ==================================================  ============================================
QPSK        0     t0                                                  65536
16-QAM      1     rnd(t0 (512 - t1), 8)                               327680 - 1024 t1
64-QAM      2     rnd(t0 (1024 - m), 8), m = rnd(t1 (512 - t2), 8)    1376256 - 2048 m - 1024 t2
==========  ====  ==================================================  ============================================

The variance of the dimension is var = max(e - a * a, 0).

3.3 Soft symbol and variance
----------------------------

With N = 11585, 5181 or 2528 and D = 32768, 6554 or 1560 for codes 0, 1
and 2, the soft symbol of RE n and its variance are

* xs(n) = rnd(aI N, 12) + j rnd(aQ N, 12)
* v(n) = min(rnd((varI + varQ) D, 16), 65535)

The average variance of the block is
vbar = min(rnd(S * 2731, 20), 2047), with S the sum of v(n) over the 12 REs.

4 Tile results
==============

4.1 Weighted Gram row
---------------------

For each user k the Gram value is the exact sum
G(k) = sum over a of conj(h(a, u)) * h(a, k). It is rounded to
G20(k) = sat(rnd(G(k), 8), 20), and weighted to
W(k) = sat(rnd(G20(k) * vbar, 11), 20), with vbar real.

4.2 Interference shares and the residual
----------------------------------------

The share of antenna a in RE n is
s(a, n) = sat(rnd(h(a, u) * xs(n), 10), 15). The top starts each RE's
residual as the samples, sign-extended to 15 bits: r(a, n) = y(a, n). The
residual then passes the tiles in ring order (tile 0 first), and each tile
replaces every antenna's value by sat(r(a, n) - s(a, n), 15). Because of the
saturation at every step, the order is part of the result.

4.3 Matched filter
------------------

After tile 15 the residual r(a, n) is final. Each tile forms
Z(n) = sat(rnd(sum over a of conj(h(a, u)) * r(a, n), 10), 20).

4.4 Chain contribution
----------------------

A tile contributes 28 complex values a block: W(0) .. W(15) and Z(0) ..
Z(11). Each is added to the arriving chain value as sat(in + local, 20).

5 Word formats
==============

5.1 Ring words
--------------

Ring and chain words are 256 bits with a separate valid bit. Bits [15:0]
are the header and bits [255:16] the payload. The ring header is laid out as
follows.

========  ========  ==================================================
Bits      Field     Meaning
========  ========  ==================================================
[15:13]   kind      1 CONFIG, 2 CHAN, 3 PRIOR, 4 RESID1, 5 RESID2, 6 END
[12:8]    block     block number in the frame (0 to 31)
[7:4]     index     CHAN: antenna a; PRIOR, RESID1, RESID2: RE n
[3]       half      CHAN and PRIOR: 0 users 0-7, 1 users 8-15
[2:0]     slot      CONFIG: result-store slot of the block (0 to 2)
========  ========  ==================================================

Every kind carries its block number. Unused header bits are zero, and the
data of a cycle without valid is undefined. Payload bit p below is word bit
16 + p.

======  ==========================================================================
Kind    Payload
======  ==========================================================================
CONFIG  [31:0] modulation codes, user k at [2k+1:2k]; the rest zero
CHAN    user 8*half + j at [24j+23:24j], I at [11:0] and Q at [23:12] of the field
PRIOR   user 8*half + j at [30j+29:30j], LLR i at [5i+4:5i] of the field
RESID1  antenna a at [30a+29:30a], I at [14:0] and Q at [29:15] of the field
RESID2  the same as RESID1
END     zero
======  ==========================================================================

5.2 Chain words
---------------

A chain word carries six complex values and a tag.

========  ========  ==================================================
Bits      Field     Meaning
========  ========  ==================================================
[15]      mark      set by the issue stage on a word whose tag was wrong
[14:12]   reserved  zero
[11:7]    block     block number in the frame
[6:3]     user      user k
[2:0]     segment   0 to 4
========  ========  ==================================================

Value j (0 to 5) lies at payload [40j+39:40j], with I at [19:0] and Q at
[39:20] of the field. Each user has five words a block. Segments 0, 1 and 2
carry W(0..5), W(6..11) and W(12..15) followed by two zero values, and
segments 3 and 4 carry Z(0..5) and Z(6..11). The 80 words of a block come in
the order user 0 segments 0 to 4, user 1 segments 0 to 4, and so on, so word
position p (0 to 79) has user p / 5 and segment p mod 5.

6 Tile
======

6.1 Pipeline
------------

The ring passes each tile through an entry register and an exit register,
and so does the chain. The exit register of one tile drives the entry
register of the next directly, so every tile adds two cycles to each path.
In the ring stage, between the two registers, a RESID1 word has the tile's
shares of its RE subtracted from all eight antennas (section 4.2). Every other
ring word passes unchanged. The ring never stalls.

6.2 Capture
-----------

The tile captures, from words in its ring entry register:

* CONFIG: its own user's modulation code, the block number and the slot.
* CHAN: both halves of antenna row a (384 bits), which always come back to
  back, half 0 first. The own entry h(a, u) is kept in the channel column of
  the block. The tile holds two rows and two columns.
* PRIOR with half = u / 8: the own user's six LLRs for RE n, which go to the
  mapper. Soft symbols are held for two blocks.
* RESID2: the final residual of RE n, held for the matched filter (two
  entries).

6.3 MAC jobs
------------

The M complex MAC units work through the jobs of one block in a fixed order,
and each job takes all M units. A job starts when its data is captured and
the previous job has issued its last operation, with no idle cycle between
jobs that are ready. With g = ceil(16 / M) and c = ceil(8 / M), the jobs of a
block are:

=======  =============  =======  ===========================================  =================================
Order    Job            Cycles   Unit m works on                              Ready when
=======  =============  =======  ===========================================  =================================
1        G(a), a=0..7   g each   users k = m + M i, adds conj(h(a,u)) h(a,k)  row a captured
2        S(n), n=0..11  c each   antennas a = m + M i, forms s(a, n)          xs(n) ready
3        W              g        users k = m + M i, weights its own G(k)      vbar ready
4        F(n), n=0..11  c each   antennas a = m + M i, adds conj(h(a,u)) r    RESID2 of RE n captured
=======  =============  =======  ===========================================  =================================

The partial sums of F(n) from the M units are added, rounded and stored as
Z(n). The tile starts the G jobs of the next block only after the F jobs of
the current one.

6.4 Timing rules
----------------

The ring injector's schedule (section 7) relies on these bounds, counted in
the tile's own cycles from the cycle in which a word is in the ring entry
register. The RTL may be faster, never slower.

===============================================================  ======
Rule                                                             Cycles
===============================================================  ======
CHAN half 1 in the entry register to the first G issue of row    1
RESID2 in the entry register to the first F issue of its RE      1
PRIOR in the entry register to xs(n) ready                       8
last PRIOR of the block to vbar ready                            10
last S(n) issue to s(., n) usable by a RESID1 in the entry       4
last F(n) or W issue to the result written in the result store   6
===============================================================  ======

6.5 Result store
----------------

The result store holds the 28 rounded values of three blocks, one slot each.
A block's results go to the slot that its CONFIG word names, and the slot
becomes readable when the block's END word has passed the tile.

6.6 Chain stage
---------------

The chain stage counts word positions from reset, 80 to a block, and reads
the oldest slot. A word at position p with user = u, block equal to the
slot's block, segment = p mod 5 and mark clear gets the slot's six values of
that segment added (section 4.4). Every other word passes unchanged. After
position 79 the slot is released and the next slot becomes the oldest.

The chain is elastic. A transfer takes place at a clock edge where valid is
high and the receiver's stop is low. Stop is driven from a register, so each
chain stage holds one skid word. Without a stall the chain adds two cycles a
tile.

6.7 Clock gating
----------------

A register that loads on a condition is clocked through a clock gate whose
enable is that condition, so that it takes a clock edge only when it loads.
The data registers of the ring and chain stages load only with a word, as
listed below. Between words they keep the last word, and the ring and chain
data outputs carry no defined value while their valid bit is low.

=========================  ========================================================
Register                   Loads when
=========================  ========================================================
Ring entry data            ``ring_in_valid`` is high
Ring exit data             the ring entry register holds a word
Chain entry data and the   a word is taken (``chain_in_valid`` high, skid register
slot values for it         empty)
Chain skid data            the entry and exit registers hold words, the skid
                           register is empty and ``chain_out_stop`` is high
Chain exit data            the entry or skid register holds a word and the exit
                           register is empty or not stopped
=========================  ========================================================

A MAC unit keeps one accumulator for each of its users and a pointer to the
one in use. The Gram and weighting jobs advance the pointer once an
operation, and only the accumulator at the pointer is written, by a Gram
step or by the filter sum. The schedule of section 6.3 brings the pointer
back to its start after each Gram row and after the weighting job.

While ``scan_en`` is high every gate is open, so a shift reaches every
register.

7 Ring injector
===============

7.1 Block template
------------------

The injector in the top sends each block as a fixed template of ring words.
Times are in cycles from the block's CONFIG word and are the same at every
tile, because every tile sees the ring words one after the other. The
injector output register feeds tile 0, and a ring word returns to the
injector output 35 cycles after it left it (two registers in each tile, two
return registers and the injector register).

===========  ========================================================
Word         Cycle
===========  ========================================================
CONFIG       0
CHAN(a, h)   1 + g a + h
PRIOR        the first 24 free cycles from 3 on, in the order RE 0
             half 0, RE 0 half 1, RE 1 half 0 and so on
RESID1(n)    T1 + c n
RESID2(n)    T1 + 35 + c n (the returning RESID1 word, relabelled)
END          TE
===========  ========================================================

with T1 = 3 + 8 g + max(3 + c, 12 c + g - 36). A cycle is free when no
other word of this block or of the previous block's tail takes it. TE is the
first free cycle at or after T1 + 35 + 12 c + 6. The resulting values for
the three unit counts are listed below.

=====  ====  ===  ===  ====  ==============  ====
M      P     g    c    T1    RESID2          TE
=====  ====  ===  ===  ====  ==============  ====
2      184   8    4    87    122 to 166      176
3      128   6    3    57    92 to 125       134
4      100   4    2    40    75 to 97        107
=====  ====  ===  ===  ====  ==============  ====

TE is fixed by this table, with the next block taken to start at P, and
stays at that cycle when the next block starts later.

For M = 3 and 4 the END word falls after P, in the head of the next block,
whose PRIOR words then skip that cycle.

7.2 Start of a block
--------------------

The next block starts either exactly P cycles after the previous one, when
it is ready by then, or at any later cycle after the previous block's END
word has been sent. A block is ready when:

* a frame is active and the block belongs to it (section 8.4),
* its channel slot and its 12 sample REs are written (its ready bit),
* its 12 REs of priors for the current iteration are written, and
* the chain words of the block three blocks earlier have left tile 15.

The block's CONFIG word names slot s mod 3, where s counts the blocks sent
since reset or since the last link abort (section 8.8), both of which clear
it. The SRAMs are read ahead of the template, and the injector's reads have
priority over writes (section 8.3).

8 Node
======

8.1 Load packets
----------------

The load port carries packets on ``fabric_clk``. The beats pass an
asynchronous FIFO of eight entries into ``core_clk``, where the parser reads
them. The first beat of each packet is a header, whose bits [3:0] give the
type. Header bits that no field uses are ignored, and a modulation code of 3
is a field out of range. ``load_tlast`` marks the last
beat. The header fields are listed below.

======  =======  =======  ===================================================
Type    Name     Beats    Header fields
======  =======  =======  ===================================================
1       CONFIG   1        [8:4] frame blocks N (1 to 21), [12:9] iterations I
                          (1 to 15), [13] chain head, [47:16] modulation codes
                          (user k at [2k+17:2k+16])
2       CHANNEL  25       [8:4] block b (0 to 31)
3       SAMPLES  19       [8:4] block b (0 to 20)
======  =======  =======  ===================================================

A CHANNEL packet carries the eight antenna rows of block b after its header.
Beat 3a + 1 + m (m = 0 to 2) holds bits [128m+127:128m] of row a, whose user
k lies at [24k+23:24k] with I at [11:0] and Q at [23:12]. A SAMPLES packet
carries 12 REs of 192 bits, packed without gaps from beat 1 on, RE n at
stream bits [192n+191:192n], where beat i holds stream bits
[128(i-1)+127:128(i-1)]. Antenna a of an RE lies at [24a+23:24a], with I at
[11:0] and Q at [23:12] of the field.

A packet with an unknown type, a field out of range or a wrong length sets
``status_error``. Its beats are discarded through ``load_tlast``, and nothing
that it carried is marked as written. Rows and REs written before the fault
stay in memory, and a ready bit set before stays set. The beat that shows
the fault is not written.

8.2 Priors
----------

The priors port delivers 48 beats a block on ``core_clk``: 12 REs of four
beats, with ``prior_tlast`` on the 48th. Beat 4n + q holds users 4q to
4q + 3 of RE n, user 4q + i at [32i+29:32i] (bits 31 and 30 of each field
are ignored). The blocks arrive in processing order, iteration after
iteration. LLR i of a user lies at [5i+4:5i] of its field. A
``prior_tlast`` on any other beat, or missing on the 48th, sets
``status_error``, and the count of 48 beats still decides the block.

8.3 Memories
------------

The memories are single-port SRAMs behind wrappers, with one cycle of read
latency and the read data registered next to each column.

=========  ====================  ==========  ====================================
Group      Macros                Address     Word
=========  ====================  ==========  ====================================
Channel    3 x fakeram_256x128   8 b + a     row a of block b, macro m bits
                                             [128m+127:128m]
Samples    3 x fakeram_256x64    12 b + n    RE n of block b, macro m bits
                                             [64m+63:64m]
Priors     4 x fakeram_256x128   12 b + n    RE n of block b, macro q holds the
                                             four users of beat q
=========  ====================  ==========  ====================================

A read has priority over a write on the same macro in the same cycle, and
the writer then waits. A priors write holds ``prior_tready`` low until it is
made. A channel or sample write stops the parser, and ``load_tready`` falls
once the load FIFO is full.

8.4 Frames and iterations
-------------------------

A CONFIG packet opens a frame of N blocks and I iterations. The blocks are
processed in the order iteration 0 blocks 0 to N - 1, iteration 1 blocks 0
to N - 1, and so on. A block is processed once its ready bit is set (its
channel slot and its 12 sample REs written since the frame's CONFIG) and
its priors for the iteration are written.

The priors of block b for the next iteration are accepted only after the
current iteration has read block b. After the priors of the frame's last
iteration, ``prior_tready`` stays low until the next CONFIG packet is applied.

A CONFIG packet is held at the parser, with ``load_tready`` low once the
FIFO is full, until the current frame has finished, that is until the chain
words of its last block of its last iteration have left tile 15. It then
clears every ready bit, sets N, I, the chain-head flag and the modulation
codes, and restarts the block and iteration counts. After reset no frame is
open, ``prior_tready`` stays low, and the first CONFIG packet applies at
once. A link abort (section 8.8) also closes the frame and restarts the
block and iteration counts, but it clears no ready bit and keeps N, I, the
chain-head flag and the modulation codes. After an abort, as after reset, the
next CONFIG packet applies at once.

8.5 Chain input and issue
-------------------------

Words on ``chain_in`` enter a FIFO of eight entries. The issue stage sends the
80 words of a block into tile 0 once that block's END word has returned from
tile 15. It compares each word's tag with the expected block, user and
segment of its position. A word that differs gets its mark bit set, still
takes its position, and sets ``status_error``. A chain-head node issues 80
words a block itself, with the expected tags and zero values. Its receiver
works as on any node, and the issue stage takes words from its FIFO and
drops them.

8.6 Credits and link levels
---------------------------

Each chain link carries credits and two levels. The sender drives
``sender_up`` and the receiver ``receiver_up`` while their core logic is out
of reset, except while a link abort passes a fall on through that level
(section 8.8). A credit is a one-cycle pulse on ``credit``, and a word is a
one-cycle pulse on ``valid``.

The link is up at the receiver while both levels are high and its frame
logic is out of reset. After an abort on a fall registered in cycle t
(section 8.8) it comes up no earlier than cycle t + 6, the first cycle
after the frame reset, so the reload is not cleared by that reset. The node
as a receiver grants credits only while the link is up, and never in the
cycle before its ``chain_in_receiver_up`` falls, so no credit leaves while
that level is low. When the link comes up after it was down, it loads its
pending credits with the free entries left after that cycle's arrivals and
departures, and a word leaving in that cycle adds nothing more. After that,
each word that leaves the FIFO adds one pending credit, and pending credits
are sent one a cycle. Words that leave the FIFO while the link is down add
nothing, because they are counted at the restart. A word that arrives while
the link is down is dropped and sets no error, because its sender may have
sent it before the fall reached it. A word that arrives while the link is
up is lost, and sets ``status_error``, when the FIFO holds eight words at
the start of that cycle.

The node as a sender holds its credit count at zero while
``chain_out_receiver_up`` or its own ``chain_out_sender_up`` is low, adds one
for each credit pulse, and saturates at eight. A credit that arrives while
the count is eight sets ``status_error`` and is dropped, and a word sent in
that cycle still takes one credit. A word is sent only with a count above
zero, never during an abort, and never in the cycle before
``chain_out_sender_up`` falls.

8.7 Status
----------

``status_error`` is sticky and is cleared only by ``core_rst_n``. A link
abort and the restart after it neither set nor clear it. It is set,
within eight cycles of ``core_clk``, by a bad load packet, a bad
``prior_tlast``, a chain word with a wrong tag, a chain word at a full FIFO,
and a ninth credit. For a load packet the cycles count from the parser's
read of the beat that shows the fault, and for a wrong tag from the issue
stage's take of the word.

8.8 Link aborts
---------------

The word position of a block is not carried on the link, so a node that
loses its frame in mid-block would leave its neighbours out of step for good.
Every fall of a link level therefore abandons the frame in the whole chain.
A node aborts when one of its registered input levels falls (high in one
cycle, low in the next). It then drops one of its own levels for
``ABORT_CYCLES`` = 4 cycles, as listed below, and its own core reset drops
both of them until the node is up again.

=========================  ==========================  ==============
Fall seen on               Level dropped for 4 cycles  Fall passed on
=========================  ==========================  ==============
``chain_in_sender_up``     ``chain_out_sender_up``     downstream
``chain_out_receiver_up``  ``chain_in_receiver_up``    upstream
=========================  ==========================  ==============

A node never drops the level on which a fall reached it, so no fall comes
back. The level that a link carries downstream depends only on the nodes
upstream of it, and the level that it carries upstream only on the nodes
downstream of it. In a chain these dependencies have no loop, so two nodes
cannot hold each other's levels low, and a fall ends at the chain's end
after at most 15 nodes. A fall in the registered level in cycle t drops the
passed level at the port in cycle t + 2, so it crosses a node and its link
in three cycles.

The passed level is low inside the node in cycles t + 1 to t + 4 and at
the port in cycles t + 2 to t + 5. The abort holds the frame logic of the
top in reset in cycles t + 2 to t + 5, and the tiles one cycle later. It
clears the frame as if no CONFIG had been applied:

* ``prior_tready`` falls, and the prior writer drops the beats that wait for
  the memory and clears its beat position (0 to 47), its block and iteration
  positions and the written bit of every block,
* the block and iteration counts, the slot count s (section 7.2), the
  sequencer, the injector, the ring return and the issue position go back to
  idle,
* the chain FIFO, its pending credits and the sender's skid word and word
  position are cleared, and
* every tile is reset through the tile reset tree.

The credit count of the sender is cleared by the level that falls on its
link. The receiver sends no credit that it would decide in cycle t + 1,
because that credit would leave together with the fall of
``chain_in_receiver_up``. The abort keeps ``status_error``, the SRAM
contents, the load parser with its packet state and ready bits, and N, I,
the chain-head flag and the modulation codes. With no frame open, N, I and
the modulation codes have no effect until the next CONFIG replaces them.
A kept chain-head flag still makes the issue stage take and drop every word
of the chain FIFO, as on any chain-head node. A CONFIG that waits at the
parser, or comes during the abort, applies once the abort has ended, as
after reset.

The abort length is set by the link. The first register of the tile reset
tree clears the top and the second the tiles, which need one cycle of
reset, so two cycles would clear every word inside the node. A word that the
upstream node sends in the last cycle before it sees a fall of
``chain_in_receiver_up`` reaches the port register two cycles after that
level fell, so three cycles keep the link down until it has been dropped,
and the node keeps four (section 12.4).

After the abort the link restarts with the credit reload of section 8.6,
with the FIFO empty, and the next CONFIG opens a frame at block 0, word 0.
The receiver of the last node's ``chain_out`` belongs to the controller and
must act in the same way. When ``chain_out_sender_up`` falls it drops every
word that it holds of a frame whose last block it has not received, because
that frame is resent from its start, and keeps the words of finished
frames. When the level rises again it loads its pending credits with its
free entries, but with no more than eight, and it never has more than eight
credits granted and unused, because the sender counts to eight and takes a
ninth credit as an error (section 8.6). A word that it has handed on before
the fall is replaced by the resent frame's word at the same position.

The chain's controller learns of an abort from two levels at the ends of
the chain: ``chain_in_receiver_up`` of the first node and
``chain_out_sender_up`` of the last node. A core reset of a node makes both
of them fall, and an abort passed on from a link makes at least one of them
fall, unless a node between it and that end is held in reset (see the watch
below). In a chain of n nodes a core reset of node k reaches the first end
3k cycles and the last end 3(n - 1 - k) cycles after its own levels fall,
so the two ends can fall up to 3(n - 1) cycles apart (45 for 16 nodes).
Between the two falls both levels can be high while the nodes farther along
have not yet aborted. After a fall of either level the controller therefore
waits until both levels have been high for 3(n - 1) consecutive cycles of
``core_clk``, and starts the count again whenever either level is low. By
then every abort that the fall caused has ended. From the first fall that
it sees until the resend, it presents no CONFIG to any node, so the CONFIGs
presented before that fall decide whether it pulses (below). After power-up
the controller acts in the same way, so that the first frame is sent as a
resend.

The controller then resets the priors source. A source that presents a beat
when ``prior_tready`` falls must hold it under AXI4-Stream rules, and the
node would take that beat as beat 0 of block 0. The controller then sends a
CONFIG to every node, followed by the channel and sample packets of the
frame's blocks, and the priors source starts again at iteration 0, block 0.
The resend starts with the oldest frame whose last block has not reached
the controller, and the later frames follow in order, because the first
nodes of the chain may already work on a later frame while the last block
of an earlier one is still on its way. After power-up and after every
resend, the controller presents no CONFIG of a later frame to any node
until block 0 of the resent frame has left the last node. A node that lost
its frame without a fall then stalls block 0, which the watch below ends,
and cannot apply the later frame's CONFIG in its place. A node that is
still in reset takes its CONFIG when its load port comes up. Every node
applies the first CONFIG that reaches its parser after the abort, so the
controller must not have presented any other CONFIG (``load_tvalid`` high)
since the aborted frame's, and every node must have applied that one. A
presented beat cannot be withdrawn while its source runs. When the fall
comes after the controller has presented the next frame's CONFIG to any
node since its last pulse, or before block 0 of the latest frame has left
the last node since that frame's CONFIG was last presented, the controller
first pulses ``core_rst_n`` and ``fabric_rst_n`` of every node together for
at least 16 ns and resets every load source with them. The pulse empties
the load FIFOs, and the source reset withdraws a beat that is still
presented. After a pulse of ``core_rst_n`` alone the node would take that
beat once its load port is up, so a next frame's CONFIG would open the
wrong frame and a CONFIG of the resent frame would be taken twice. The
falls that its own pulse causes belong to the same abort, so after the
pulse it waits for both levels as above, resets the priors source and
resends without a second pulse.

A fabric reset of one node alone drops no link level, but the node loses
the beats in its load FIFO and a CONFIG held at its parser (interface,
section 7.2). The controller resets that node's load source with it. When
the node has accepted a prior beat of the frame whose CONFIG was the last
presented to it, since the controller presented that CONFIG, the CONFIG has
been applied, because a frame's priors are accepted only once its CONFIG
has opened it (section 8.4). The source then sends the node again every
packet that followed that CONFIG. These rewrite the same channel and sample
data and set every ready bit of the frame. Otherwise the CONFIG may have
been waiting at the parser and is lost, so the controller pulses both
resets of every node and resends as above. ``prior_tready`` does not tell
the two apart, because it is high for the priors of the current frame while
the next CONFIG waits.

A fall can also reach neither end. When a node is reset while both of its
neighbours are held in reset, its own falls meet levels that are already
low, and none is passed on. A node that is reset again after a release,
before its own levels have risen, makes no fall either, and would lose a
CONFIG taken in between. In the testbench's runs the node keeps
``load_tready`` low until its levels are up, but the two come from separate
synchronizers and the order is not guaranteed (section 9), so a controller
must not count on it. Either node comes up without a frame and keeps
``prior_tready`` low. Once the neighbours are up, its chain FIFO fills with
words of block 0 and the chain stalls. The controller therefore watches
block 0 after power-up and after every resend. It counts cycles of
``core_clk`` from the resend and starts the count again whenever any node
accepts a beat on its load or priors port. The count stops at the first
fall that the controller sees and starts again at the next resend, so a
node held in reset during the wait causes no pulse. The count is held in
every cycle in which a word waits at the output of the controller's
receiver and is not taken, because the controller's own back-pressure, and
not a stall, then keeps block 0 in the last node. A receiver with more than
eight entries may still have free entries then, so a full receiver is not
the test. When the count reaches 2,048 before the last word of block 0 has
left the last node, the controller pulses both resets of every node, with
the load sources, and goes on as after its own pulse above. The count does
not wait for every node to take all of block 0, because a node that was
reset before it had taken all of it never does. It does not count block 0's
beats alone either, because the sources may send other blocks' packets
between them. A stalled chain soon stops taking beats, because a node takes
one frame's packets and the priors of a later iteration follow from the
chain's results. The sources must leave no gap of 1,000 cycles or more
between two beats that a node can accept until block 0 has left the last
node, so that the watch expires only on a stall. For M = 2 block 0 needs
about 860 cycles after the last of its beats: about 215 until its END word
has returned, 115 until its 80 words have left the first node, and 35 for
each further node. While a node between the ends is held in reset for
longer, the resend repeats. Each repeat comes once the count has reached
2,048 after the last beat that the other nodes accept, with the pulse and
the wait after it, so its period depends on the frame and the sources. This
delays the frame by at most one resend after that node is up. While an end
node is held in reset, its level keeps the controller waiting, and no
resend is made.

9 Resets and test
=================

Each reset is synchronized into its own domain and into the other one. The
synchronizer clears its first two stages asynchronously and follows them
with two plain stages, so that every register sees the assertion
synchronously. Either reset clears both pointers of the load FIFO, their
synchronized copies and the parser's packet state. ``load_tready`` stays
low until both domains are out of reset. A core reset also clears the
configuration, the ready bits, the sequencer, the chain FIFO, the credits,
every tile (through a register tree) and ``status_error``, and drops both
link levels. When the tiles leave reset in cycle r, the levels are high
inside the node from cycle r + 1 and at the ports from cycle r + 2, after
the port register. ``load_tready`` rises after a core reset 8 to 10 cycles
after the release in the testbench's runs, against 8 for the levels,
because the release reaches the fabric side through its own synchronizer.
The testbench checks this order after every core reset. It is not
guaranteed, because a core-side synchronizer that resolves a cycle late can
make the levels rise after ``load_tready``. The tile reset tree is driven
by the core reset and by a link abort (section 8.8). Each reset must be
held for at least 16 ns, which covers eight cycles of ``fabric_clk`` and
the other domain's synchronizer. In ``test_mode`` the synchronizers pass
the port level straight through.

When ``core_rst_n`` alone is pulsed in mid-packet, the fabric side keeps a
packet-open bit and discards the rest of the interrupted packet through
``load_tlast`` once the core is up again. The load source is taken to be
reset with ``fabric_rst_n``, so the first beat after a fabric reset is a
header. The tile reset tree has the same depth to every tile. A tile in
reset drives ``chain_in_stop`` low and takes no word, so nothing may be sent
into it. The frame logic of the top enters and leaves reset one cycle before
the tiles, after a core reset as after an abort. It has nothing to send into
tile 0 until the tiles are up, because a block starts only after a CONFIG
has been applied and the issue stage sends a block's words only after its
END word has returned.

The design has full scan. Each tile has four chains and the node sixteen,
and clock gates take ``scan_en`` as their test enable.

10 Figures
==========

The latency from ``chain_in`` to ``chain_out``, for a word whose block's END
word has returned and with no stage stalled, is 35 cycles:
a word on ``chain_in`` in cycle 0 is on ``chain_out`` in cycle 35. The stages
are the input port register, the issue register, the entry and exit
registers of 16 tiles and the output port register.

The node testbench prints ``FIGURE block_cycles N`` (steady-state cycles a
block in its sustained workload), ``FIGURE mac_units N`` and
``FIGURE chain_latency_cycles N``.

11 Node test plan
=================

11.1 Testbench
--------------

The node testbench (``node_tb``) drives every port of the node from models
of its neighbours. The upstream node sends the words of ``chain_in.hex``
against the credits that it receives, the downstream node returns credits
from a FIFO of eight entries, the load master runs on ``fabric_clk`` and the
prior master on ``core_clk``. Both neighbours and the controller follow
section 8.8 when a level falls. The controller takes the node's two outer
levels for the ends of the chain, resets the priors source before each
resend and watches block 0 after it and after power-up. After a fabric
reset alone it sends again every packet that followed the CONFIG. Every word on ``chain_out`` is
compared bit for bit with ``chain_out.hex`` of the case (Stilbite-DET test
vectors, section 2.2). A run is chosen with ``+test=NAME`` and seeded with
``+seed=N``.

The checks listed below act in every run.

====================  ==============================================================
Check                 Rule
====================  ==============================================================
Chain words           each word equal to the model's, none beyond them
Masters               an offered beat is held until it is taken, unless its source is
                      reset
Ports in reset        ``load_tready`` low within six fabric cycles of either reset,
                      the other control outputs and both levels low within eight
                      core cycles of a core reset
Link levels           both high from 20 cycles after a core reset, except the level
                      passed on by an abort
Level rise            both levels high at the ports from the eighth core edge after
                      ``core_rst_n`` rises and not before (four synchronizer stages,
                      two reset-tree registers, r + 2), unless the release falls in
                      the time step of a clock edge
Load after levels     after a core reset, ``load_tready`` low until a link level is
                      high at the ports
Abort levels          the passed level low at the port 3 cycles after the
                      neighbour's fall, for exactly 4 cycles
Credits               never above eight at either end, credits only while both
                      levels are high, words only against a credit, and no word
                      two cycles after ``chain_out_receiver_up`` was low
``status_error``      set only by a cause in the stimulus
Control outputs       never unknown after the first reset
Block 0 watch         after power-up and after a resend, the last word of block 0
                      on ``chain_out`` within 2,048 cycles of the last beat that
                      the node or a neighbour took, unless the run stalls the
                      chain on purpose
CONFIG after abort    after a resend, the frame open (``prior_tready`` high) no more
                      than two cycles later, counted from the CONFIG beat, than in
                      the run's first frame
====================  ==============================================================

The sign-off command runs the testbench from a start state of zeros, and its
gate-level runs from random start states. The runs with ``+start`` release
the first reset after exactly 16 ns, so a run in the simulator's random
two-state mode starts them from a random state.

The assertions listed below watch state inside the node that the ports
cannot show. They live in ``tb/node_abort_checks.sv``, which is bound into
the RTL, and run on the RTL alone over every run of section 11.2 in
``make check-bind-node``, a step of the landing checks. The sign-off bench
drives only the ports, because it also runs on the netlists. Every run must
report a tile reset and a level rise, and run ``aborts`` an abort with ready
bits set and a CONFIG after it.

====================  ==============================================================
Assertion             Rule
====================  ==============================================================
Tile inputs           no word on the chain or ring input of tile 0 in any cycle of
                      its reset, none into tiles 1 to 15 from the second cycle
Levels after reset    low inside in the cycle r in which the tiles leave a core
                      reset, high inside and low at the ports in r + 1, high at
                      the ports in r + 2
State kept by abort   N, I, the chain-head flag and the modulation codes as in the
                      cycle before the abort, no ready bit cleared and no frame
                      open until the next CONFIG, which applies as soon as the
                      abort has ended
====================  ==============================================================

11.2 Runs
---------

The twelve runs of the node and what each of them checks are listed below.

==============================  ==========================================================  ================
Run                             Checks                                                      Sections
==============================  ==========================================================  ================
``workload``                    six blocks over two iterations with chain input, bit        7.2, 8.5, 10
                                exact; the second iteration's blocks exactly P apart
                                (block period); the latency of one word through an empty
                                FIFO; the activity for the power figure
``resets +start=together``      both resets together at 16 ns from the start state; the     8.1, 9
                                core reset alone with its edge in each of the 12 intervals
                                between clock edges while a load beat crosses the FIFO;
                                both resets at every other interval; the fabric reset
                                alone once; the core reset alone while words leave; a
                                prior, load and chain transfer offered in the first cycle
                                after each reset
``resets +start=core_first``    the core reset alone at 16 ns from the start state, then    8.1, 9
                                the fabric reset alone; the fabric reset alone at the 12
                                intervals; both resets at the other intervals; the core
                                reset alone twice
``aborts +start=fabric_first``  the fabric reset alone and then the core reset alone at 16  8.4, 8.6, 8.8, 9
                                ns from the start state; the upstream node, the downstream
                                node and the node's own core reset at words 0, 40 and 79
                                of block 1 and between blocks 1 and 2; the passed level on
                                the far side only; no word of the abandoned frame after
                                the restart; ``prior_tready`` low until the next CONFIG; a
                                reload of exactly eight credits; every source restarting
                                in the first cycle; the frame after each kind of abort bit
                                exact to its end; both neighbours held in reset while the
                                node, having taken its CONFIG and block 0, is reset, then
                                eight credits and eight words of block 0 and no output
                                until the controller's watch expires, every node reset and
                                the frame bit exact; the same with the node reset after
                                its CONFIG and 8 or more, but not all, of block 0's prior
                                beats; a prior beat in mid-block offered when
                                ``prior_tready`` falls, held and not taken until the
                                source is reset, and the next frame bit exact; a resend
                                with a slow load source, block 0's samples more than
                                2,048 cycles after its channel packet, and no watch
                                expiry
``credits``                     eight credits at the start and none while the chain fills;  8.6, 8.7, 8.8
                                long stalls and gaps; each neighbour leaving with words in
                                the FIFO; the node as the last node reset while the
                                controller's receiver holds the last four words of one
                                block and the first four of the next, which drops those
                                four, reloads four credits and sees exactly four words
                                tagged from block 0, word 0; restarts at rest; a ninth
                                credit; a word at a full FIFO
``late_load``                   priors taken before any channel or sample, no chain word    7.2, 8.4
                                before the data
``next_frame``                  a second CONFIG held until the first frame has left tile    8.4
                                15, and its priors held for it
``bad_tag``                     wrong block, user and segment tags marked and counted       5.2, 8.5, 8.7
``saturation``                  extreme channel, samples and chain values                   2, 4
``head``                        a chain-head node; five bad load packets; a short CHANNEL   8.1, 8.2, 8.5
                                packet; a misplaced and a missing ``prior_tlast``
``stalls``                      the workload under gaps at every source and random          6.6, 8.3, 8.6
                                downstream stalls
``long_frame``                  13 blocks over two iterations, result slots and prior       7.2, 8.4
                                addresses reused
==============================  ==========================================================  ================

The 12 intervals of a crossing start at the fabric edge that writes a load
beat and cover four fabric cycles, which take the beat through the write
pointer's synchronizer, the parser's read and the read pointer's way back.
The reset edge lies in the middle of each interval, so it falls between
different pairs of core and fabric edges at every point.

11.3 Mutants
------------

Every mutant that survives a sign-off mutant check is proved equivalent to
the RTL under input rules taken from this specification. The proofs are SBY
scripts in ``formal/tile`` and ``formal/node``. The ``prove.sh`` of each
folder takes the unit count (2 when it is omitted, or 3), reads the units
package of that count and works in ``build/formal/mac2`` or
``build/formal/mac3``. Every proof also runs a known fault in place of the
mutant, which must fail. A rule taken from a section is assumed by the proof
and is not proved.

The survivors of the two designs and their proofs are listed below. The
three-unit node keeps the two survivors of the two-unit node.

===============  ========  ==================================================  ==========================
Design           Survivor  Mutant                                              Proof
===============  ========  ==================================================  ==========================
Both nodes       \-        ``sum_valid`` of ``filter_sum`` loses its reset     ``node/filter_sum_reset``
Both nodes       \-        ``residual_full[1]`` set by every RESID2 word       ``node/residual_full``
Two-unit tile    \-        write of Z(11) of result slot 1 inverted            ``tile/result_store_filter``
Three-unit tile  90        the same as the two-unit tile                       ``tile/result_store_filter``
Three-unit tile  13        share register of entry 0, antenna 5, loaded in     ``tile/share_hold_13``
                           every cycle
Three-unit tile  101       share register of entry 1, antenna 6, loaded in     ``tile/share_hold_103``
                           every cycle (mutant 103 of release 2.0)
===============  ========  ==================================================  ==========================

No stimulus within this specification can show either survivor of the node
at its ports. Each is proved by induction with smtbmc z3 under the rules
listed below, for two and for three units.

===============================================  ===================================================  ==============
Mutant                                           Rules of the proof                                   Sections
===============================================  ===================================================  ==============
``sum_valid`` of ``filter_sum`` loses its reset  Tiles are held in reset for 2 cycles or more. The    6.4, 6.5, 7.2,
                                                 END word of a block follows the filter results of    8.8, 9
                                                 its 12 REs, a CONFIG names only a released slot,
                                                 and the ring carries one word a cycle.
``residual_full[1]`` set by every RESID2 word    The RESID2 words of a block are exactly c cycles     6.4, 7.1
                                                 apart and the next block's come at least 2c + 8
                                                 cycles later. No RESID2 word reaches an entry whose
                                                 filter job has not issued its last step.
===============================================  ===================================================  ==============

The inverted write of Z(11) of result slot 1 (``value_write`` of
``tile_result_store``) writes the value one cycle late. No stimulus within
this specification can show it, because a filter result is held for the
cycle after it, the slot does not change in that cycle, and END never comes
in the cycle of F(11). The proof runs with abc pdr and also proves on the
RTL that the filter sum holds its outputs between results. The two-cycle gap
between filter results, the order of CONFIG and END and the alternation of
the parity are taken from sections 6.3 and 6.4. The gap holds for c = 4 and
c = 3, so the same rules serve both designs, and only the widths of the
weighted Gram results and partial sums follow the unit count. The known
faults are the whole Z(11) write of slot 1 inverted, which lets the results
of other blocks overwrite the value, and a filter sum whose sum registers
load in every cycle.

With M = 3 both terms of T1 in section 7.1 are 6, so every RESID1(n)
arrives exactly four cycles after the last issue of S(n), the bound of
section 6.4. The tile runs each job at the earliest cycle that its rows
allow, which is G(a) from cycle 3 + 6a, S(n) from 51 + 3n, W from 87 and
F(n) from 93 + 3n, so the bound is met with no slack. S(n) gives antennas 0
to 2 in its first step, 3 to 5 in its second and 6 and 7 in its third, and
unit 2 has no operation in the third step. The share of antenna 5
therefore stays at the output of unit 2 until the read, and the shares of
antennas 6 and 7 are written in the cycle before the RESID1 word reads
them. A share register of antenna 5, 6 or 7 that loads in every cycle
holds the right share at the read and takes the unit's next share only
after it. The same holds for these antennas in all six entries, and the
proof passes for each of the 18 registers. With M = 2 the RESID1 words come
13 cycles after the bound, and such a register has taken later shares by
the time of its read.

The proofs of survivors 13 and 101 run by k-induction with smtbmc z3 at a
depth of 20 steps. They also prove that the scheduler follows the cycles
above and that every RESID1 word finds the shares of its RE. The products
and accumulators of the units take any value, so the proofs hold for all
data. The share store's own schedule checks are left out of these proofs,
whose induction they leave undecided. The rules of both proofs are listed
below.

=========================================================================  ========
Rule                                                                       Sections
=========================================================================  ========
CONFIG, CHAN and RESID1 words at their cycles of the template              7.1
The next CONFIG at P or later                                              7.2
Resets at any time, no word into a tile in reset, a CONFIG after a reset   9
Soft symbols, vbar and RESID2 words never hold a job back                  6.4, 7.1
=========================================================================  ========

The last rule follows from the template for M = 3. The last PRIOR word of a
block comes by cycle 39, so xs(n) is ready by cycle 47 and vbar by cycle
49, before S(0) at 51 and W at 87, and RESID2(n) arrives in the cycle
before F(n) can start. The known faults are the same mutant at antenna 4 of
entry 0 and at antenna 3 of entry 1, whose units work again in the next
step. Each fails at the first read of its entry in a bounded check with abc
bmc3. A RESID1 word one cycle after its template cycle shows survivor 13,
and the template never sends one. The cover task of each share proof runs
with the mutant in place and reaches a RESID1 word of the entry after the
reference store wrote the share register of the entry and antenna in the
same block, at step 115 for survivor 13 and step 121 for survivor 101 (a
step is half a cycle). The cover runs with smtbmc yices, because z3 took
about a minute a step near step 110. No sum in the cone of these proofs is
wider than 31 bits.

12 Protocol models
==================

The chain link's credits, levels and aborts (sections 8.6 and 8.8) and the
controller's rules of section 8.8 are checked exhaustively by three Murphi
models in ``model/protocol``, which
``make model`` compiles and runs outside the landing checks. A model passes
only when its checker reports no error within five minutes. The sizes, the
results of the last run and what each model leaves out are given below.

12.1 Message model
------------------

``chain_messages.m`` clocks a chain of three nodes and the controller's
receiver at the last node's ``chain_out``, register by register as the RTL
has them. The middle node has a neighbour on each side, so falls reach it
from both directions and both neighbours can be in reset. A core reset of
any node can be asserted or released in any cycle and lasts at least two
cycles at the synchronizer's output. The head node may stall on any word of
block 1. The controller follows section 8.8: it waits for both end levels
after power-up and after every fall, resends, watches block 0 from the
resend with its count started again at every CONFIG that a node takes, and
pulses every reset when a fall comes after a CONFIG. Its pulse also resets
the load sources, so a CONFIG that a source presents is withdrawn.

Each link has two FIFO entries and two credits. This is the smallest link
on which a word and a credit are in flight together when a level falls or a
node is reset, and on which a word arrives at a part-full FIFO while another
leaves. With one entry the link holds a single token, and none of these
cases can be reached. A block is two words and a frame two blocks, which
keeps block 0, a partly received block and the tag check of every position.
The resend wait is 3(n - 1) = 6 cycles. The watch is 24 cycles, because
block 0 reaches the controller at most 17 cycles after the last CONFIG is
taken when no node is reset again.

The properties listed below are checked.

==========================================================  =========
Property                                                    Kind
==========================================================  =========
Every word that a node issues or the controller receives    safety
has its frame and position, none lost, duplicated or
reordered while its link is up
No word of an abandoned frame delivered after the restart   safety
No word at a full FIFO and no credit at a full count while  safety
the link is up
Credits held, in flight and pending, with words in flight   safety
and queued, never above the FIFO entries
No credit while ``chain_in_receiver_up`` is low, no word    safety
while ``chain_out_sender_up`` is low
No credit taken by a sender while its registered            safety
``chain_out_receiver_up`` is low
Every CONFIG finds its node with no open frame and no       safety
other CONFIG
The block 0 watch fires only after a reset asserted since   safety
the wait or held at the resend
From a quiet point in any state, a frame completes within   progress
two resends, and no state stops changing before it does
==========================================================  =========

A reset that is free in every cycle can end any stall, and rumur's liveness
asks only that a good state can be reached, so progress is checked from a
quiet point instead. The point can be set in any state. After it no reset
is asserted, a held reset is released at once and the head node does not
stall, so the run from there is fixed. Two resends are allowed because a
reset asserted just before the quiet point can spoil the first.

The last run passed with 702,291 states in 10 s on four threads. The model
leaves out the 16 tiles, which are one register stopped by the sender's
skid, and so the 35-cycle latency and the one-cycle-later tile reset. It
leaves out the 80-word blocks, iterations, result slots, priors and load
packets: a node's acceptance of its CONFIG stands for the CONFIG, channel,
sample and prior beats of block 0. The controller's receiver takes a word in
every cycle, only the head node stalls, and resets are asserted in at most
one cycle of each controller wait, which keeps the run within five minutes.
Its load port takes a CONFIG in the first cycle after a release, before the
node's levels have risen, which the node does not do (section 9). Three
nodes cannot show the late second end fall of design review row 17 or the
held neighbours of rows 18 and 32, which need five nodes, and section 12.3
covers them.

12.2 Pipeline model
-------------------

``link_pipeline.m`` follows one link cycle by cycle, from the exit
register of tile 15 in the upstream node to the issue stage of the
downstream node, with a FIFO of eight entries. It holds the sender's port
registers, skid word, credit count and send condition, the receiver's port
registers, FIFO count with the empty bypass, link-up registers and pending
credits with their reload, and the abort and reset registers of both nodes.
The free inputs are each node's synchronized core reset, the valid of
tile 15, the take of the issue stage and the two levels that the nodes see
from outside the link. Every word carries a sequence number and an age.

The model checks that every word sent after the link has restarted reaches
the issue stage once and in order, and that no word sent before an abort or
core reset of either node reaches it after the receiver's frame reset. It
checks that no word meets a full FIFO, that credits and words in flight,
pending credits and occupied entries never add up to more than eight, and
that no credit or word appears at a port while its level is low (design
review row 22), and that the sender takes no credit while its registered
``chain_out_receiver_up`` is low. Every abort counter must be back at zero
in cycle t + 5, and the passed level must be low at the port in cycles t + 2
to t + 5 and high in cycle t + 6. From every state the link must be able to
come back up with eight credits and an empty FIFO. The last run passed with
549,355 states in 147 s on four threads.

The model leaves out the reset synchronizer, the fabric domain, scan and
clock gates, the word data, tags and mark bit, the issue stage's positions,
the sender's word position and ``status_error``, whose two link causes are
checked directly. Tile 15's exit register may present a word in any cycle
after its tile reset, more often than the real array can.

12.3 Controller model
---------------------

``chain_control.m`` holds five nodes and the controller, with the levels,
aborts and resets of each node register by register as in the message
model. Five nodes are the fewest in which a node has two neighbours that
are not chain ends, so that node 2 can be reset while nodes 1 and 3 are
held in reset and its falls reach neither end. The words are left out. Each
node has a frame state (no frame, CONFIG taken, part of block 0's data
taken, all taken, block 0 sent on), and the sources have an offer state for
each node. Block 0 crosses a node in one cycle, which stands for its
processing and its 80 words, and only from a node that holds all of its
data once block 0 has reached it. An abort or a core reset loses the
node's frame and the block 0 held there. The controller follows section
8.8, with the watch counted from the resend and started again at every
transfer that any node takes, and its pulse withdraws what the sources
offer.

The resend wait is 3(n - 1) = 12 cycles. The watch is six cycles, because
without a new reset block 0 leaves the last node at most n + 1 cycles
after the last transfer, the extra cycle coming from a node whose levels
are still rising at the resend. The model checks that every CONFIG finds
its node with no open frame and no other CONFIG, that every transfer finds
the node expecting it, that block 0 reaches the controller once a frame,
that the watch fires only after a reset asserted since the resend or held
at it, and progress from a quiet point as in section 12.1. The last run
passed with 4,551,758 states in 27 s on four threads.

To stay within five minutes a reset is asserted or released only while
every other node is steady, so one wave of falls or rises crosses the chain
at a time, and a node takes each transfer in the first cycle in which it
can, so a reset can land after any one transfer but the sources are not
freely paced. The latency of the load FIFO is left out. With crossing waves
the checker passed 34 million states in five minutes, and with freely paced
sources 20 million, without finishing.

Neither the message model nor the controller model holds a fabric reset,
a controller's receiver that holds words or runs out of free entries, or a
second frame in flight. The rules for these (the frame that a node has
opened, the count held by the receiver, the words that the receiver drops,
the frame that a resend starts with and the later frame's CONFIG held back
after a resend) rest on the testbench's runs ``resets``, ``aborts`` and
``credits`` (design review, rows 39 to 41 and 44 to 47).

12.4 Results
------------

The models find no fault of the RTL as it stands. Each property of the
message and pipeline models was seen to fail on a small change of its
model, for example an abort of two cycles, a credit granted on arrival, a
sender that takes a credit while its registered ``receiver_up`` is low, or a
sender count that a low ``receiver_up`` does not clear. The full-FIFO and
ninth-credit checks failed only with the credit-sum invariant switched off,
because that invariant fails one cycle earlier. In the pipeline model a
reload of eight, without its free-entry terms, also passes (third point
below).

The controller's rules failed in the models as they stood at release 1.1,
and the pulse of release 1.2 fails in the controller model as the last row
of the table below shows. The changes that were tried on the controller
model in the run of this section are listed below with their results. Each
changed copy was kept out of the repository.

==================================================  ========================================
Change                                              Result
==================================================  ========================================
Watch of release 1.1, started once every node       no frame: a node reset again before
holds all of block 0                                its levels rise, and with resets only
                                                    in steady nodes row 32 (nodes 1 and 3
                                                    held, node 2 reset after its CONFIG,
                                                    block 0 stopped at node 2)
No watch                                            no frame: the same two cases, and row
                                                    18 with resets only in nodes that
                                                    have nothing on offer
Watch of five cycles                                watch fires without a reset
Resend wait of 7 cycles (8 to 11 pass)              CONFIG to a node with an open frame
No reset pulse for a fall before block 0 has left   CONFIG to a node with an open frame
Next CONFIG sent when block 0 arrives               CONFIG to a node with an open frame
Block 0 passed on twice by one node                 block 0 received twice
Offer kept after the last transfer                  transfer that the node does not expect
One resend allowed after the quiet point            no frame within the bound
Pulse that keeps a CONFIG offered to a node in      CONFIG to a node with an open frame
reset (``core_rst_n`` alone)                        (node 3, reset after the resend before
                                                    it took its CONFIG, takes it after the
                                                    pulse, and then the resent one)
==================================================  ========================================

The message model's progress check also fails without the watch, where the
liveness properties of release 1.1 passed, because a free reset could end
the stall. Its case is node 1 released in the cycle of the resend, taking
its CONFIG and reset again before its levels have risen, so no fall is
made. The node itself keeps ``load_tready`` low until its levels are up
(section 9), which the testbench checks after every core reset, and the
watch ends the stall in any case.

The points below were settled by the models, but for two. The pulse's
source reset was found while the testbench case of design review row 37
was written, and the last point while that of row 18 was written.

* A synchronized core reset must last two cycles or more. After one cycle
  ``core_up`` can rise while the tiles enter reset, and a credit granted
  before the reset returns as a word after the reload. The 16 ns of
  section 9 gives far more.
* Three abort cycles are the least that work. With two, both models find
  more credits and words on a link than the receiver has entries.
* At every credit reload the FIFO is empty and no word arrives or leaves,
  so the reload of section 8.6 always grants eight. The free-entry terms of
  the reload have no effect on what can be reached, and no credit can be
  the ninth while both neighbours follow these rules.
* The controller treats its own pulse as a fall. It waits 3(n - 1) cycles
  of both end levels after the pulse and then resends without a second
  pulse.
* The pulse must reset the load sources with ``fabric_rst_n``. A pulse of
  ``core_rst_n`` alone leaves a beat that a source presents at the port,
  and the node takes it after the pulse. The controller model fails so
  when its pulse keeps a CONFIG offered to a node in reset, and the
  testbench's run ``aborts`` shows the case of a next frame's CONFIG
  presented during a node's core reset (design review, row 38).
* A node that is reset again after a release, before its levels have risen,
  makes no fall and loses a CONFIG taken in between (section 8.8).
* A node that is reset after it has accepted its CONFIG but before it has
  accepted the 48 prior beats of block 0, while both of its neighbours are
  held in reset, comes up without a frame and keeps ``prior_tready`` low.
  Block 0 was then never accepted by every node, so the watch, which
  started only then, never started and the chain stalled. The testbench's
  run ``aborts`` showed it first, and the controller model reaches it. The
  watch of section 8.8 now counts from the resend (design review, row 32).

13 Node with three MAC units
============================

The derivative node has three complex MAC units in every tile
(``MAC_UNITS`` = 3) and gives 1.44 times the block rate of the two-unit
node. A frame gains a little less, because the turnaround between frames
(the cycles by which block 0 of the next frame starts later than P after
the frame's last block, when the next CONFIG waits at the parser and block
0's packets follow it at the full load rate, about 240 cycles) does not
scale with the unit count. A frame of 21 blocks gains about 1.40 over one
iteration and 1.43 over 15. It is built from the same RTL as the levels
``tile_m3`` and ``node_m3``, which take ``MAC_UNITS`` from the units
package in ``rtl/units/mac3`` in place of the one in ``rtl/units/mac2``,
and ``stilbite_pkg`` derives every dependent constant from it. The ports,
their order and budgets, the clocks, the SRAMs, the word and packet formats
and the chain latency are those of the two-unit node. The larger outlines
are derived in Stilbite-DET node: floorplan, section 11.

13.1 Schedule
-------------

With M = 3 the jobs of section 6.3 take g = ceil(16 / 3) = 6 and
c = ceil(8 / 3) = 3 cycles. The users and antennas of each unit are listed
below, one entry for each step of a job.

=====  ====================================  =====================
Unit   G and W jobs, users in steps 0 to 5   S and F jobs, antennas
                                             in steps 0 to 2
=====  ====================================  =====================
0      0, 3, 6, 9, 12, 15                    0, 3, 6
1      1, 4, 7, 10, 13, idle                 1, 4, 7
2      2, 5, 8, 11, 14, idle                 2, 5, idle
=====  ====================================  =====================

In the last step of a G or W job only user 15 is left, and units 1 and 2
are idle. In the last step of an S or F job unit 2 is idle. A block takes
8 g + 12 c + g + 12 c = 126 cycles of the units for its 336 complex
operations, which fill 89 % of the 378 issue slots.

The template of section 7.1 follows with
T1 = 3 + 8 x 6 + max(3 + 3, 12 x 3 + 6 - 36) = 57, where both terms of the
maximum are 6. RESID2 falls in cycles 92 to 125, TE is the first free cycle
at or after 92 + 12 x 3 + 6 = 134, and the block period is
P = 16 + 336 / 3 = 128. These are the values of the row M = 3 of the table
in section 7.1. At the bounds of section 6.4 the words and jobs of one block
fall in the cycles listed below, counted from the block's CONFIG word as
each tile sees it.

==========  ============================  ==========================================
Word, job   Cycles                        Set by
==========  ============================  ==========================================
CONFIG      0                             block start
CHAN(a, h)  1 + 6 a + h (1 to 44)         template
PRIOR       3 to 6, 9 to 12 and so on to  the first 24 free cycles, 3 to 5, 9 to 12
            33 to 36                      and so on to 39 when the previous block
                                          started P cycles earlier
G(a)        3 + 6 a to 8 + 6 a (3 to 50)  CHAN(a, 1) and the previous G job
S(n)        51 + 3 n to 53 + 3 n          G(7), xs(n) ready by cycle 47
            (51 to 86)
RESID1(n)   57 + 3 n (57 to 90)           last S(n) issue plus 4
W           87 to 92                      S(11), vbar ready by cycle 49
RESID2(n)   92 + 3 n (92 to 125)          RESID1(n) plus the ring lap of 35
F(n)        93 + 3 n to 95 + 3 n          RESID2(n) and the previous F job
            (93 to 128)
END         134                           last F issue plus 6
==========  ============================  ==========================================

The units issue without a gap from cycle 3 to cycle 128. The G(0) job of a
block that starts at P can issue in cycle 131, one cycle after its
CHAN(0, 1) word, and the units are idle for two cycles a block. The last
RESID2 word leaves the injector before the next CONFIG word in cycle 128,
and the END word falls in cycle 6 of the next block, which no CONFIG or CHAN
word takes. A block that is not ready at cycle 128 starts in cycle 135 or
later (section 7.2). A block that misses the period therefore loses at least
seven cycles.

13.2 Rates
----------

The transfers that one block needs on each interface are listed below
against what the interface carries in 128 core cycles. A load beat takes
two core cycles, because ``fabric_clk`` runs at 500 MHz.

==========  ====================================  =============  ======
Interface   Transfers a block                     In 128 cycles  Use
==========  ====================================  =============  ======
Priors      48 beats                              128 beats      37.5 %
Load        44 beats (CHANNEL 25, SAMPLES 19)     64 beats       68.8 %
Chain link  80 words                              128 words      62.5 %
Ring        66 words                              128 words      51.6 %
==========  ====================================  =============  ======

The prior writer takes a beat in every cycle and writes it in the next. A
write that meets an injector read of the priors group waits one cycle, and
the port then loses at most two cycles. ``prior_tready`` also drops for one
cycle after the last beat of a block. A block's 48 beats therefore take at
most 48 + 1 + 2 x 12 = 73 cycles when the source offers a beat in every
cycle.

The eight entries of the load FIFO cover the round trip of its pointers, and
the port can take a beat in every fabric cycle. A block's CHANNEL and
SAMPLES packets then take 88 core cycles. The parser needs 44 cycles to
write them and waits for at most 20 more, one for each channel and sample
read of a block, and it empties the FIFO faster than the port fills it. In a
frame that is loaded while it runs, block b of iteration 0 starts only once
both of its packets are written. A source that sends the frame's packets
back to back has block b written about 88 (b + 1) core cycles after the
CONFIG beat, plus the few cycles of the crossing. This gains 40 cycles on
the block period with every block, and iteration 0 keeps the period once
block 0 has started, provided that the priors keep pace. A slower source
must still average 44 beats in 64 fabric cycles, against 44 in 92 for two
units. Below that rate iteration 0 runs at the pace of the load, with the
seven-cycle loss of section 13.1 at every late block. The later iterations
take no load beats.

The END word of block b reaches the ring return in cycle 168 (TE + 34). When
the block's chain words wait in the chain FIFO, they enter the issue register
in cycles 170 to 249, and the END word of block b + 1 returns in cycle 296,
which leaves the issue stage 48 cycles a block to spare. A credit that the
sender takes in cycle 0 passes the stages listed below.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
1      sender's ``chain_out_valid``, the word on the link
2      receiver's port register, from which the issue stage takes the word
3      receiver's pending credits
4      receiver's ``chain_in_credit``, the credit on the link
5      sender's credit port register, the credit counted at the clock edge
6      the credit can be taken again
=====  ==================================================================

Five credits are in the loop, and at one word a cycle the sender's count
settles at three. Eight credits therefore sustain a word in every cycle, and
a block's 80 words need 80 of its 128 cycles on each link.

13.3 Memories
-------------

The sequencer reads a group for each ring word that needs it (CHAN half 0,
RESID1 and PRIOR half 0), and each read covers all macros of the group. The
reads and writes of one block are listed below. The group cycles count each
read and each write cycle once.

=========  ==========  ==============================  ======  ==========
Group      Reads       Writes                          Group   Each macro
                                                       cycles  R + W
=========  ==========  ==============================  ======  ==========
Channel    8           24 CHANNEL beats, one macro     32      8 + 8
                       each
Samples    12          18 SAMPLES beats, two macros    30      12 + 12
                       each
Priors     12          48 prior beats, one macro each  60      12 + 12
=========  ==========  ==============================  ======  ==========

The priors group, the busiest, is used in 60 of the 128 cycles. No group is
read in two consecutive cycles, because the channel reads come 6 cycles
apart, the sample reads 3 and the prior reads at least 2. A write that waits
for a read is therefore made in the next cycle, and the load and priors
ports keep the rates of section 13.2.

13.4 Chain latency
------------------

The latency of section 10 stays 35 cycles. Its stages are the input port
register, the issue register, the entry and exit registers of the 16 tiles
and the output port register, and none of them depends on ``MAC_UNITS``.
Neither does the ring lap of 35 cycles.

13.5 Result slots
-----------------

Each tile holds three result slots (section 6.5), and block b + 3 starts
only after the chain words of block b have left tile 15 (section 7.2). At
the period block b + 3 starts in cycle 384 after block b, counted from the
CONFIG words on the ring. When block b's chain words wait in the chain
FIFO, or on a chain-head node, the last of them leaves tile 15 in cycle
281. The sequencer sees the free slot in cycle 282 and starts in cycle 283,
and the CONFIG word of block b + 3 reaches the ring four cycles later, so
block b + 3 could start from cycle 287. The rule holds back no block as
long as the last chain word of block b is on ``chain_in`` by cycle 344.
The issue stage could take that word from cycle 247 on, which leaves a
margin of 97 cycles, against 223 for two units. A later word delays block b + 3 by at least seven cycles (section
13.1), and by the word's own lateness when that is more.

Each node adds 35 cycles to the chain, and node k, counted from the head,
issues the words of block b at least 35k cycles after the head does. When
all nodes start block 0 together, the nodes from k = 3 on hold block 3 back
once, to about 287 + 35k cycles after block 0, and keep the period from
there. With two units the first node held back is node 7.

The same rule binds on the downstream side. Until the downstream node
takes its first word of block b, this node can pass on only the eight
words of its credits and one in the skid register of tile 15, and its last
word of block b leaves tile 15 about 75 cycles after that first take. Here a
node starts block b when its issue stage takes word 0 of the block. The
downstream node may therefore start block b at most about 134 cycles after
this node before block b + 3 is held back here, of which the chain latency
takes 35. With two units the figure is about 260. A downstream node that
starts block b 135 cycles after this node delays block b + 3 here by seven
cycles, and one that starts it 150 cycles after, for example because its
priors are late, by 16 cycles.

For the watch of section 8.8, block 0 needs about 815 cycles after the last
of its beats: about 175 until its END word has returned, 115 until its 80
words have left the first node, and 35 for each further node. The watch of
2,048 cycles and the gap rule of 1,000 cycles stay as they are.

13.6 Ports and figures
----------------------

No port, register, word format or packet field depends on ``MAC_UNITS``. In
the RTL the parameter sizes only the MAC units and their operand and result
paths inside the tile (``stilbite_tile``, ``tile_scheduler``,
``complex_mac``, ``share_store``, ``tile_result_store`` and ``filter_sum``)
and the template constants g, c, P, T1 and TE of ``block_sequencer``. The
tile ports, the node ports and the state listed in Stilbite-DET node:
interface, sections 2 to 4, are the same for both unit counts, and so are
the result slots, the slot count s, both FIFOs, the credits and the abort
timing. For the same stimulus the words on ``chain_out`` are bit for bit
those of the two-unit node, because the Gram and filter sums are exact
before rounding (section 4). What a user sees change is listed below.

=================================  =========  ===========  =======================
Item                               Two units  Three units  Given in
=================================  =========  ===========  =======================
``FIGURE block_cycles``            184        128          section 10
``FIGURE mac_units``               2          3            section 10
``FIGURE chain_latency_cycles``    35         35           section 10
``MAC_UNITS`` in ``params.hex``    2          3            Stilbite-DET test
                                                           vectors, section 2
Block 0 through 16 nodes           about 860  about 815    sections 8.8 and 13.5
Outline and port heights           \-         \-           Stilbite-DET node:
                                                           floorplan, section 11
=================================  =========  ===========  =======================

The unit count is the second value of a tile case's ``params.hex`` and the
fourth of a node case's. The node cases of the three-unit design lie in the
folder ``m3`` of the test vectors and differ from the two-unit ones only in
that value. The node testbench takes the unit count from the case and uses
it only in run ``workload``, where it expects the blocks of the second
iteration P apart. A three-unit case run on a two-unit node fails that run
alone. The tile testbench compares the value with the package and stops on a
mismatch. The mutant proofs of section 11.3 run for both unit counts.
