..  ==========================================================================
..  node_n24_n31_skew.rst  Clock skew across the nodes of release 2.1
..  ==========================================================================

=====================================================
Runs n24 to n31: clock skew across the gated nodes
=====================================================

The nodes were built with ``make node`` and ``make VARIANT=m3 node`` on the
tiles of run r29, 6 threads each. Each was measured by sign-off's
extraction (``signoff run --only parasitics``) and the project's skew check
over every register of the node, tiles included (``make
check-skew-node-func-ss`` and ``-ff``, the tiles read with their own
sign-off extraction). The limit is 100 ps. Release 2.0 read 85.4 / 90.8 ps
(two units) and 93.4 / 93.8 ps (three units) at SS / FF.

1 Runs
======

=====  ===============================================  ============  ============
Run    Change                                           node          node_m3
=====  ===============================================  ============  ============
n24    release 2.0 flow, one extra fine cell for both   145.3 / 70.7  114.2 / 148.9
n25    leaves of 20 sinks in the top tree (three units  \-            stopped
       only)
n26    no extra fine cell                               not measured  not measured
n27    skew rounds on sign-off's extraction             99.9 / 128.4  112.4 / 136.4
n28    line buffer priced at its step                   not measured  \-
n29    top tree leaves aim at 48 ps                     105.2 / 90.3  99.4 / 103.3
n30    spans of early and late arrivals, derates on     not measured  stopped
n31    the same on nominal delays                       105.2 / 90.3  116.8 / 126.4
=====  ===============================================  ============  ============

2 Causes
========

In run n24 the ECO stage had balanced the three-unit node to 86.8 ps and
the two-unit node to 60.5 ps on the router's extraction. Sign-off's
extraction of the same layouts, timed in the same timer, read each long
stage of the top's clock line later, for example on the path to
``u_injector.ring_data[25]`` at SS:

::

  stage                        router   sign-off
  u_clk_delay_4/Y                65.2       74.3
  u_clk_delay_3/Y                65.5       76.1
  u_clk_delay_2/Y                55.1       61.1
  clkbuf_1_1__f_core_clk/Y       79.1       85.7
  clkbuf_2_2__f__16625_/Y        78.6       83.5

The router's extraction with the LEF's resistances gave the same figures
as its default, and the open tool's, made by ``flow/node/extract.tcl``,
gave sign-off's within 2 ps a stage. From run n27 the skew rounds read that
one. In run n27 the ECO then found the two-unit top 60 ps late and took
three line buffers out, each priced as one fine cell (25 ps) though a line
buffer with its two hops of wire is worth about 115 ps at SS, and left the
top 190 ps early. From run n28 a line buffer is priced at that step.

The three-unit top's register tree came out of the tree builder with 457
leaves, 10 to 12 levels and 468 to 485 ps of latency, against 307 leaves,
8 levels and 348 to 366 ps in the two-unit top, for the same 6,189
registers. Its spread alone took 89 ps of the 100 at SS. With the leaves
aimed at 48 ps of slew in place of the libraries' 37.5 ps (run n29), it
had 347 leaves and 382 to 398 ps, and the node came to 99.4 / 103.3 ps.

The skew check counts the earliest early and the latest late arrival of
both clock edges on nominal delays, while the ECO balances mid-points of
the rising edge. Runs n30 and n31 balanced on the check's measure, but
the tile's latency report of its view stage, made without the clock
port's driver, gives a range of 16 ps where the flat check reads about
40 ps, and the ECO chose one fine cell fewer for the three-unit node,
which made it worse. The mid-point spans stay.

3 Result
========

The release 2.1 layouts are those of run n29. Both nodes miss the limit,
at one corner each: the two-unit node reads 105.2 ps at SS, where the top's
``u_receiver.port_data`` registers are earliest (700.0 ps) and tile 14's
result store latest (813.9 ps, falling edge), and the three-unit node
reads 103.3 ps at FF, from the injector's ``ring_data`` registers (452.7
ps) to tile 15's share store (556.0 ps, falling edge). Of the three
attempts (runs n27, n29, n31), n29 is the best. What limits it is the
spread of the top's own tree, 66 ps at SS in the three-unit node, and the
tile's spread at the node's clock pin, which the ECO reads from the tile's
view without the tile's own early and late range. The misses stand in
``signoff/pending``.
