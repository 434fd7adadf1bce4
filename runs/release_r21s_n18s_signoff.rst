..  ==========================================================================
..  release_r21s_n18s_signoff.rst  Whole sign-off runs of the release
..  ==========================================================================

=====================================================
Runs r21s and n18s: whole sign-off of tile and node
=====================================================

Both levels were rebuilt from RTL to GDS in a clean checkout of commit
03b61f3 with an empty build tree. The first ``make signoff`` call, with
``SIGNOFF_ARGS="--release --record"``, built both levels and then stopped
at sign-off, which writes the record only in a run of its own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--record`` was then called in the same tree.
Every flow stage was up to date, and both whole runs and the project's
checks were made. The tile passed 28 checks and the node 30. The last
lines of the node's run and the verdict of each run follow.

::

  PASS  electrical   13 of 13 items passed, 461 s
  PASS  slack        39 of 39 items passed, 470 s
  PASS  clocks       16 of 16 items passed, 763 s
  PASS  lvs          7 of 7 items passed, 791 s
  PASS  drc          3 of 3 items passed, 1985 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 46 s
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS node: 30 passed; not applicable: frozen, antenna, rebuilt, record

The 22 project checks that followed all printed ``CHECK PASS``. The
figures against the previous release run are given below.

=====================================  =================  =================
Figure                                 Runs r20s, n17s    Runs r21s, n18s
=====================================  =================  =================
Tile setup slack, SS                   +27.9 ps           +24.0 ps
Tile hold slack, FF                    +8.7 ps            +7.5 ps
Tile utilization                       57.4 %             57.3 %
Node setup slack, SS                   +6.1 ps            +9.4 ps
Node hold slack, FF                    +7.1 ps            +11.7 ps
Node pins over a slew limit            6                  0
Node flat timing, func SS setup        -3.4 ps            +8.8 ps
Node clock skew, own check, SS / FF    81.2 / 95.0 ps     85.4 / 90.8 ps
Strip utilization, routed              51.7 %             52.0 %
Node die area, goal 285,000 um2        283,156 um2        283,156 um2
Static drop, node                      0.71 %             0.73 %
Node power, TT, workload (estimate)    252.6 mW           256.3 mW
Verdict, tile / node                   PASS / FAIL        PASS / PASS
=====================================  =================  =================

The two flat-timing columns differ in method as well as layout: run n17s
was timed on the flow's extraction with a reference register of its own,
and run n18s on sign-off's extraction with sign-off's reference register
(record of runs r21 and n18).

The node's power figure covers the whole node. In run n18s it holds 7.50 mW of top-level cells, 205.55 mW for the 16 tiles at the
12.85 mW of run r21s, and 43.29 mW for the ten SRAMs, of which 15.00 mW is
the 1.5 mW for each that the configuration adds (integration notes,
section 6.2).

Worst paths
===========

The timing reports of both runs hold every stage of their worst paths
(``build/signoff/tile/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, and
the same under ``build/signoff/node``), so the paths below are quoted from
them and no separate timing session was run. Delays carry the 5% OCV
derates. Both levels bind setup at SS in the ``func`` mode and hold at FF,
where the ``shift`` mode gives the same path and slack as ``func``.

Tile setup, ``func`` at SS, run r21s
------------------------------------

The path runs from the input ``chain_out_stop`` to
``u_chain_stage.skid_valid``. Its input delay counts from the clock pin of
the port reference register, ``g_mac[1].u_mac.g_entry[5].entry_imag[25]``.

=====================================================  ==========  ==========
Point                                                  Delay (ps)  Time (ps)
=====================================================  ==========  ==========
Clock at the reference register, launch edge           314.1       314.1
Input delay outside the tile                           600.0       914.1
Pin and port buffer ``input258`` (BUFx3, SLVT)         34.0        948.1
Hold buffers ``hold6995`` to ``hold6997``              103.5       1,051.6
``_51644_`` (AND4x2, SLVT)                             53.3        1,104.9
Hold buffers ``hold9063``, ``hold10167``, at ``D``     86.8        1,191.7
Clock at ``skid_valid``, capture edge                  \-          1,263.8
Setup uncertainty                                      -30.0       1,233.8
Library setup time                                     -18.0       1,215.7
Slack                                                  \-          +24.0
=====================================================  ==========  ==========

Five hold buffers make up 190.3 ps of the 277.6 ps that the path spends
inside the tile.

Tile hold, ``func`` at FF, run r21s
-----------------------------------

The path is a scan hop from ``g_mac[0].u_mac.op_b[32]`` to the ``SI`` pin
of ``g_mac[0].u_mac.op_job[1]``, with no cell between them. Both flops are
clocked by the leaf buffer ``clkbuf_leaf_4__11190_`` behind the clock gate
``g_mac[0].u_mac.u_op_gate``.

=====================================================  ==========  ==========
Point                                                  Delay (ps)  Time (ps)
=====================================================  ==========  ==========
Clock at ``op_b[32]``, launch edge                     143.3       143.3
Clock to ``QN`` (SDFHx1, SLVT) and wire to ``SI``      25.5        168.8
Clock at ``op_job[1]``                                 \-          166.4
Hold uncertainty                                       10.0        176.4
Clock reconvergence pessimism                          -22.7       153.7
Library hold time                                      7.7         161.3
Slack                                                  \-          +7.5
=====================================================  ==========  ==========

Node setup, ``func`` at SS, run n18s
------------------------------------

The path runs from the input ``prior_tvalid`` to
``u_store.u_prior.accept_re[2]``. Its input delay counts from the clock pin
of the port reference register, ``u_return.near_data[133]``, whose clock
passes the delay line ``u_clk_delay_3`` to ``u_clk_delay_0`` and
``u_clk_delay_fine_2`` (337.9 ps at SS).

=====================================================  ==========  ==========
Point                                                  Delay (ps)  Time (ps)
=====================================================  ==========  ==========
Clock at the reference register, launch edge           829.6       829.6
Input delay outside the node                           550.0       1,379.6
Pin and port buffer ``input514`` (BUFx6f, SLVT)        38.3        1,417.9
Hold buffer ``hold7223``                               48.9        1,466.8
``_24785_`` (NAND2x2, SLVT)                            12.9        1,479.7
Hold buffer ``hold7245``                               45.7        1,525.4
``_28948_`` (OA33x2, SLVT, fanout 15)                  56.2        1,581.6
``_28949_`` (INVx4, SLVT, fanout 12)                   24.3        1,605.9
``_29639_`` (AO32x1, SLVT), at ``D``                   26.3        1,632.2
Clock at ``accept_re[2]``, capture edge                \-          1,704.9
Setup uncertainty                                      -30.0       1,674.9
Library setup time                                     -33.3       1,641.6
Slack                                                  \-          +9.4
=====================================================  ==========  ==========

The reports credit no clock reconvergence pessimism on either port path
(``clock reconvergence pessimism 0.0000``), so the derates on the trunk
that the reference register shares with the capture register come out of
the slack. The late launch and the early capture stand 72.0 ps apart at
``clkbuf_2_2__f_core_clk`` on this path, and 13.0 ps apart at
``clkbuf_1_0__f_core_clk`` on the tile's.

Node hold, ``func`` at FF, run n18s
-----------------------------------

The path is a scan hop from ``u_store.u_parser.lane[0]`` to the ``SI`` pin
of ``u_store.u_parser.lane[2]``, with no cell between them, both on the
leaf buffer ``clkbuf_leaf_60_core_clk``.

=====================================================  ==========  ==========
Point                                                  Delay (ps)  Time (ps)
=====================================================  ==========  ==========
Clock at ``lane[0]``, launch edge                      409.6       409.6
Clock to ``QN`` (SDFHx2, SLVT) and wire to ``SI``      27.7        437.3
Clock at ``lane[2]``                                   \-          467.6
Hold uncertainty                                       10.0        477.6
Clock reconvergence pessimism                          -57.9       419.7
Library hold time                                      5.9         425.6
Slack                                                  \-          +11.7
=====================================================  ==========  ==========
