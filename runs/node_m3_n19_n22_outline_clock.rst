..  ==========================================================================
..  node_m3_n19_n22_outline_clock.rst  Three-unit node outline and clock
..  ==========================================================================

==================================================================
Runs n19 to n22: outline and clock balance of the three-unit node
==================================================================

The three-unit node (level ``node_m3``) was built by ``make VARIANT=m3
node`` on the three-unit tile's abstract and timing views, at 6 threads on
cores 0 to 5. The node's clock stage and ECO read the tile's register
latency from its views, so the delay lines of the top branch were set from
the three-unit tile's tree without a change of script. Each run took 3 to
6 minutes to the views.

1 Runs n19 and n20: the first outline
=====================================

On the tile of aspect 1.03 (runs r22 and r24), the node came to 595.890 x
508.950 um (303,280 um2, ratio 1.171). Sign-off of run n20 passed 29
checks, with +2.1 ps of setup at SS (``prior_tdata[87]`` to
``u_store.u_prior.slot[0].data[83]``) and +8.0 ps of hold at FF. It failed
``levels``, because the tile's own run had not yet recorded its figures,
and ``record``. The design review (rows 58 and 61) then asked for a tile of
aspect 1.06, which brings the node to 1.2 : 1.

2 Run n21: the skew across the node
===================================

On the tile of run r25 (122.202 x 115.560 um) the node came to 603.342 x
502.470 um, ratio 1.201, and its flow read +18.2 ps of setup. Sign-off's
timing groups passed, but the project's skew check on sign-off's
extraction failed in both modes.

::

  CHECK FAIL clock_skew_node_m3_func_ss: core_clk skew 101.4 ps over 100.0 ps
  CHECK FAIL clock_skew_node_m3_func_ff: core_clk skew 106.0 ps over 100.0 ps
    432.2         network latency u_store.u_priors.column[0].u_sram.u_macro/clk
            526.4 network latency u_tile_07/u_share_store.g_entry[5].g_antenna[7].value[8]$_DFF_P_/CLK

The ECO stage had balanced the node to 59 ps on its own extraction. On
the router's SPEF the same check read 89.0 and 87.4 ps, so the gap lies in
the extraction. Sign-off's reads the long H-tree trunks to the tile pins
about 45 ps later at FF, and the top's short branches only about 26 ps
later, which leaves the top's SRAMs and their read registers early against
the tiles. Setting the cut layers to the kit's resistance in the ECO
stage's extraction changed none of its figures, so that was not the cause.

Fix: the ECO stage of ``node_m3`` adds one fine cell (25 ps at SS, 11 ps
at FF) to the top branch in its last round (``NODE_ECO_TOP_CELLS=1``). The
two-unit node adds none.

3 Run n22
=========

The table below compares the runs on sign-off's extraction.

=================================  ==========  ==========  ==========
Figure                             n20         n21         n22
=================================  ==========  ==========  ==========
Outline                            1.171 : 1   1.201 : 1   1.201 : 1
Die area                           303,280     303,160     303,160
Setup slack, SS                    +2.1 ps     +19.8 ps    +16.6 ps
Hold slack, FF                     +8.0 ps     +6.1 ps     +4.9 ps
Node skew, SS (own check)          \-          101.4 ps    93.4 ps
Node skew, FF (own check)          \-          106.0 ps    93.8 ps
Routed strip                       52.6 %      51.9 %      51.9 %
=================================  ==========  ==========  ==========

The slack of run n22 is that of its whole sign-off run n23s, on the same
layout. With one fine cell more, the top's registers end latest at SS, so a second
cell would raise the skew there. Run n22 is the layout of release 2.0,
whose whole sign-off runs are r25s and n23s (record of release 2.0).
