..  ==========================================================================
..  tile_r21_node_n18_pin_buffers.rst  Link buffers at the tile pins
..  ==========================================================================

==================================================
Runs r21 and n18: link buffers at the tile's pins
==================================================

The release run n17 (commit b9801d3) left six tile input pins on the
turns of the serpentine over their slew limit, and its own flat timing
missed setup by 3.4 ps on one port path of the top. Both were traced to
their cause on the n17 layout and mended in the flow and in the flat
timing script. The tile (r21) and the node (n18) were then rebuilt from
commit 0c39701 in the working build tree, and judged by ``signoff run
--only electrical,slack`` and the project's own timing and skew checks.

1 Turn-link slew
================

The worst pin of n17 was read back in a timing session on sign-off's own
extraction. Its net is 122 um long with 3.6 kOhm of wire and 25.5 fF of
wire capacitance, and the tile's view gave the input pin 15.5 fF, as
shown below.

::

  Net _08488_
   Pin capacitance: 16.341-16.487
   Wire capacitance: 25.489-25.489
  Driver pins
   u_tile_11/chain_out_data[207] output (stilbite_tile) 0.806 (566, 336)
  Load pins
   u_tile_12/chain_in_data[207] input (stilbite_tile) 15.535-15.681 (566, 458)

An input pin of 15.5 fF is a long wire inside the tile. In the tile's final
DEF the buffer of ``chain_in_data[207]`` stood at x = 70.3 um from the
west edge, the buffer of ``ring_in_data[243]`` at 48.9 um, and the BUFx6f
driver of ``chain_out_data[158]`` at 16.7 um, 99 um from its east-edge
pin, whose output slew in the view was 262 ps. A port buffer lies between
its pin and its register, where the wire is equally long anywhere along
the line, so global placement had no reason to keep it at the pin. The
next tile drove that wire as part of the link, and a stronger link driver
would not have helped, because the slew came from the wire's resistance
(284 ps at FF against 316 ps at SS).

The tile flow now puts each of the 1,030 ring and chain port buffers 0.5
um inside the core beside its pin and holds it there through both global
placements (``flow/tile/place.tcl``). The legalizer then moves it by a row
or two. The largest link input pin in the slow view came down from 19.2
fF to 1.04 fF.

2 Flat timing of a port path
============================

The flat run timed ``prior_tvalid`` to ``u_store.u_prior.accept_block[4]``
at -3.4 ps, and sign-off timed the same path at +7.0 ps. With sign-off's
reference register put into the flat run the path became worse, -13.0 ps,
so the reference was not the cause. The clock paths of the two runs then
differed by up to 12 ps a stage on the top's tree (for example
``clkbuf_2_0__f_core_clk``, 71.6 ps on the flow's extraction and 83.4 ps
on sign-off's), because the flat run read the flow's single extraction of
the node. With sign-off's own extraction of each corner and its reference
register, the path comes to +6.3 ps on the n17 layout, within 1 ps of
sign-off. The checks now read sign-off's parasitics and take the
reference register from sign-off's effective SDC of the same mode and
corner (``scripts/flat_timing.tcl``, ``scripts.mk``). The script was seen
to fail on a missing effective SDC and on one with its reference pins
removed.

3 Results
=========

The figures are given in the next table. The n17 column is the release
run from an empty build tree; r21 and n18 come from ``signoff run --only``
into ``build/so-r21`` and ``build/so-n18`` and from ``make checks`` with
the same parasitics.

=======================================  ===================  ===================
Figure                                   Runs r20 and n17     Runs r21 and n18
=======================================  ===================  ===================
Tile setup slack, SS, sign-off           +27.9 ps             +24.0 ps
Tile hold slack, FF, sign-off            +8.7 ps              +7.5 ps
Tile utilization after routing           57.4 %               57.2 %
Largest link input pin, slow view        19.2 fF              1.04 fF
Node pins over the slew limit, SS        6                    0
Worst slew of the node, SS               316 ps, a turn pin   232 ps, clock trunk
Node setup slack, SS, sign-off           +6.1 ps              +9.4 ps
Node hold slack, FF, sign-off            +7.1 ps              +11.7 ps
Node flat timing, func, SS setup         -3.4 ps              +8.8 ps
Node flat timing, func, FF hold          +7.5 ps              +7.5 ps
Node clock skew, own check, SS / FF      81.2 / 95.0 ps       85.4 / 90.8 ps
Tile clock skew, own check, SS           48.0 ps              47.7 ps
=======================================  ===================  ===================

The skew figures of r21 and n18 are on sign-off's extraction, and those of
n17 were on the flow's. The tile's own skew stays above the plan's 20 ps,
which is listed as a weakness in the README. No whole sign-off run was
made of r21 and n18. The release run that followed rebuilt both levels
from an empty tree.
