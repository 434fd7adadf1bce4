..  ==========================================================================
..  node_n06_signoff.rst  First whole sign-off run of the node
..  ==========================================================================

=========================================
Run n06: first whole sign-off of the node
=========================================

The node of run n05, with the tile of run r10 merged, was judged by a whole
``signoff run signoff/node.toml`` at commit 6664ab4. The lines below
are its verdicts. DRC, LVS, levels and the goals passed.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 34 s
  FAIL  structure    4 of 6 items passed, 37 s
          fail latch: 20 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_10_0, scan_lockup_10_1, scan_lockup_11_0, scan_lockup_12_0 and 15 more
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": prior_tdata[126], prior_tdata[127], prior_tdata[30], prior_tdata[31], prior_tdata[62] and 3 more
  PASS  design       14 of 14 items passed, 59 s
  N/A   antenna      the kit has no antenna rules
  FAIL  crossings    4 of 5 items passed, 91 s
          fail reset/core_rst_n: core_rst_n reaches u_store.u_channel.column[0].u_sram.u_macro.ce_in, which is no flip-flop, core_rst_n reaches u_store.u_channel.column[0].u_sram.u_macro.we_in, which is no flip-flop, core_
  PASS  grid         7 of 7 items passed, 425 s
  PASS  placement    4 of 4 items passed, 437 s
  FAIL  electrical   11 of 13 items passed, 439 s
          fail slew/func/SS: 44 pins over; worst u_tile_08/ring_in_data[237] 0.4033 ns (at most 0.3151), u_tile_07/ring_out_data[237] 0.3783 ns (at most 0.32)
          fail slew/shift/SS: 44 pins over; worst u_tile_08/ring_in_data[237] 0.4033 ns (at most 0.3151), u_tile_07/ring_out_data[237] 0.3783 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 441 s
  PASS  slack        39 of 39 items passed, 445 s
  PASS  corners      11 of 11 items passed, 448 s
  FAIL  equiv        5 of 6 items passed, 452 s
          fail macros: 16 of 9614 macro inputs differ from the synthesised netlist: u_tile_12/scan_in[0], u_tile_12/scan_in[1], u_tile_12/scan_in[2], u_tile_12/scan_in[3], u_tile_08/scan_in[0] and 11 more
  PASS  bench        15 of 15 items passed, 471 s
  PASS  coverage     3 of 3 items passed, 478 s
  FAIL  rtl          5 of 6 items passed, 578 s
          fail macros: 16 of 9614 macro inputs differ from the RTL: u_tile_12/scan_in[0], u_tile_12/scan_in[1], u_tile_12/scan_in[2], u_tile_12/scan_in[3], u_tile_08/scan_in[0] and 11 more
  PASS  power        4 of 4 items passed, 626 s
  PASS  macros       15 of 15 items passed, 642 s
  PASS  clocks       16 of 16 items passed, 762 s
  PASS  constrained  19 of 19 items passed, 762 s
  PASS  exceptions   3 of 3 items passed, 762 s
  PASS  sdc          21 of 21 items passed, 763 s
  PASS  lvs          7 of 7 items passed, 766 s
  PASS  gatesim      22 of 22 items passed, 855 s
  PASS  ir           2 of 2 items passed, 856 s
  PASS  routing      6 of 6 items passed, 874 s
  PASS  mutants      2 of 2 items passed, 1703 s
  PASS  drc          3 of 3 items passed, 3833 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for node: run once with --record, and commit it
  SIGNOFF FAIL node (not signed off): 24 passed; failed: equiv, rtl, structure, crossings, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup slack at the slow corner was +8.8 ps and hold slack at the fast
corner +3.8 ps, with the tiles timed by their views. The static drop was
0.71% against the node's 1.5%.

The structure failure came from the lockup latches of the node's scan
chains and from the two unused bits of each prior field. Both are now
listed with their reasons, and a run of structure alone passes. The other
failures stand in signoff/pending: the reset crossing through the merged
test-mode bypass, the slew of 44 turn links, and the rewired scan inputs of
the tiles in equiv and rtl, and the missing record, because the run was
made without --record. A stronger port buffer in the tile (run r11,
30 fF on each link output) removed the turn-link cause but cost the tile
28 ps on the path from chain_out_stop to the exit clock gate, and was
taken back.
