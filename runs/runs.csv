run,date,level,commit,stage,mac_units,cells,registers,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,2026-12-23,tile,b18f048,synthesis,3,35932,11737,6307.5,,,,,,first synthesis of the full tile
r02,2026-12-23,tile,b18f048,synthesis,2,32520,,,,,,,,same RTL with MAC_UNITS = 2
r03,2026-12-23,tile,b18f048,placement,3,35932,11737,6307.5,-113.8,-2875.6,-35.9,0.0997,,first placement; worst path chain_in_valid to the chain position counter
r04,2026-12-23,tile,0cb6935,eco,2,39362,11106,7102,-114.7,-65438.0,0.2,0,0,first routed tile; sign-off misses setup only on ring and chain ports (-111 ps inputs; -48 ps outputs) and hold by 0.7 ps
r05,2026-12-23,tile,0cb6935,eco,2,39443,11106,7107,-112.0,-73718.7,3.3,0,0,hold repaired against 5 ps more uncertainty and scan output budget mended; sign-off hold and shift pass; drc and lvs pass
r06,2026-12-23,tile,0cb6935,eco,2,39382,11106,7105,-112.6,-66143.6,1.8,0,0,output pin nets kept from hold padding; output misses 485 at -51 ps with 7.2 ns in all against 13.0 ns; inputs -113 ps by budget
r07,2026-12-23,tile,0cb6935,eco,2,,11106,,-135.4,-77508.3,3.4,0,0,port paths placed against 25 ps less time; worse on every path class and taken out
r08,2026-12-23,tile,18785ac,eco,2,,11106,7299,-5.2,-5.2,4.6,0,0,300 ps inside the tile at each ring and chain pin; core 112.32 x 109.62 um at 59.3% after the tree and repair
n01,2026-12-23,node,58b21f3,synthesis,2,14175,7239,2761.3,-14.7,-14.7,,,,tile as a black box without timing views; worst path fabric_rst_n to load_tready through the merged test-mode bypass
n02,2026-12-23,node,58b21f3,placement,2,,7239,,-657.8,-7135.2,17.3,,,first placement with the tile's timing views; scan_out from the tile's falling-edge lockup latch against half a cycle
n03,2026-12-23,node,58b21f3,global route,2,,7239,,-144.0,,-69.8,2868,,repair buffers of the west and east turns legalized into the strip and the channel ends
r09,2026-12-23,tile,18785ac,eco,2,,11106,,1.3,0.0,1.9,0,0,ECO repairs setup with 10 ps of margin and hold without giving up setup
n04,2026-12-24,node,ba3ae73,placement,2,20450,7239,3839.2,-0.0,0.0,17.0,,,tile 114.48 x 111.78 um; links between tiles left to the tiles' drivers; strip at 53.2%
n05,2026-12-24,node,ba3ae73,route,2,39265,7239,5743.3,8.8,0.0,3.8,0,0,slack and hold at sign-off; balanced on global routes; turn links repaired after routing; 44 tile pins still over the slew limit; 14424 hold buffers
r10,2026-12-24,tile,ba3ae73,eco,2,,11106,,5.4,0.0,1.9,0,0,ECO setup margin 20 ps and a sizing-only setup pass after hold padding
n06,2026-12-24,node,6664ab4,signoff,2,39265,7239,5743,8.8,0.0,3.8,0,,whole sign-off: fails crossings (reset bypass), electrical (44 turn-link slews), equiv and rtl (tile scan inputs); structure mended after
r11,2026-12-24,tile,a4e40fc,eco,2,,11106,,-28.0,-150.2,3.3,0,0,30 fF on ring and chain outputs; chain_out_stop to the exit clock gate misses by 28 ps; taken back
r12,2026-12-24,tile,1a51761,eco,2,,11106,,-2.8,,0.6,0,,chains reordered by clock leaf after the tree; 6203 hold buffers fell to 3739; 58.0% utilization; sign-off setup -1.4 ps on ring_in_data[187]
r13,2026-12-24,tile,1a51761,eco,2,,11106,,-27.4,-32.2,5.2,0,,BUFx6f on the 515 link outputs and 15% growth; chain_out_stop to the exit clock gate misses by 27 ps
r14,2026-12-24,tile,1a51761,eco,2,,11106,,-7.5,-27.9,-13.6,0,,stop signal split 150 ps at chain_in_stop and 450 ps at chain_out_stop; drivers resized down by repair
r15,2026-12-24,tile,1a51761,eco,2,,11106,,-11.6,-28.1,-4.0,0,,link drivers kept through two-pass hold repair; entry side misses setup with three hold buffers
r16,2026-12-24,tile,1a51761,eco,2,,11106,7058,0.4,0.0,-24.6,0,,entry 350/10 ps and exit 250/60 ps; chain_in_stop misses hold
r17,2026-12-24,tile,1a51761,eco,2,,11106,7168,2.4,0.0,-15.4,0,,entry 300/20 ps and exit 300/50 ps; chain_in_stop misses hold
r18,2026-12-24,tile,1a51761,eco,2,,11106,7151,5.2,0.0,7.0,0,,stop signal takes its minimum delay at the entry; sign-off slack and clocks pass with shift minimum delays aligned (setup +3.6 ps; hold +7.0 ps)
r19,2026-12-24,tile,13163f1,eco,2,,11106,7154,0.4,0.0,7.1,0,,end latches on the leaf of their last flop; 3627 hold buffers; 57% utilization; die 115.51 x 112.32 um
n07,2026-12-24,node,13163f1,route,2,,7247,,0.6,0.0,14.6,0,,chains through the tiles first then the band; reorder by leaf; 6650 hold buffers; own skew 150.9/113.2 ps; flat setup -542 ps on scan_in to the first tiles
n08,2026-12-24,node,13163f1,route,2,,7247,,,,,0,,delay line of BUFx4f 40 um apart; own skew 121.8/140.2 ps (an SRAM 100 ps early); flat setup -215 ps on the last tiles' scan hops
n09,2026-12-24,node,13163f1,route,2,,7247,,,,,0,,delay line of BUFx12f 150 um apart and fine BUFx2; own skew 108.2/117.8 ps; flat timing passes
n10,2026-12-24,node,13163f1,route,2,,7247,,,,,0,,gates moved up get overshoot delay; early registers delayed; own skew 100.2/112.1 ps
n11,2026-12-24,node,13163f1,eco,2,,7247,,,,,0,,clock ECO on extracted wires sets the fine cells; tile pins spread 29 ps extracted; own skew 102.0/109.1 ps
n12,2026-12-24,node,13163f1,eco,2,,7247,,3.6,0.0,13.4,0,,ECO also sizes H-tree leaves and delays early SRAMs; tile pins spread 2.7 ps; own skew 98.0/99.7 ps passes
n13,2026-12-24,node,0de0c6f,eco,2,,7247,224263,3.6,0.0,13.4,0,,sign-off --only: equiv rtl electrical pass; crossings miss scan_in and the fabric band end; shift output hold -346 ps at scan_out[10]; strip 55.7% routed
n14,2026-12-24,node,e4a3ee9,eco,2,,7247,,,,,0,,bands end on core flops; strip 64.2 um for 4400 um2; own skew 99.3/79.9 ps; flat timing and scan shift pass
n15,2026-12-24,node,b0212e9,eco,2,,7247,,,,,0,,ECO delays SRAMs and registers 20 ps ahead; own skew 89.1/79.9 ps; strip 51.9% routed; sign-off crossings pass; hold -0.5 ps at FF into one SRAM
n16,2026-12-24,node,e87abd4,eco,2,,7247,,10.1,0.0,11.1,0,,hold repaired after the clock ECO; sign-off slack passes (setup +24.8 ps; hold +10.1 ps)
r20,2026-12-24,tile,536d44c,eco,2,,11106,,8.2,0.0,8.9,0,,each tile 350 ps of a link and the wire 300 ps; r19 had missed sign-off setup by 0.9 ps; sign-off slack passes
n17,2026-12-24,node,b9801d3,eco,2,,7247,,,,,0,,with the r20 views the clock ECO takes out a line buffer; own skew 81.2/95.0 ps
n17s,2026-12-24,node,b9801d3,signoff,2,14218,7247,4513,6.1,0.0,7.1,0,0,release run from an empty build tree: SIGNOFF FAIL on 6 turn-link pin slews only; own flat timing -3.4 ps at SS on one port path; skew 81.2/95.0 ps
r20s,2026-12-24,tile,b9801d3,signoff,2,30932,11093,7121,27.9,0.0,8.7,0,0,release run from an empty build tree: SIGNOFF PASS
r21,2026-12-24,tile,0c39701,eco,2,,,,9.9,0.0,7.9,0,0,ring and chain port buffers placed beside their pins; link input pins 1.04 fF at most (19.2 before); sign-off slack +24.0 ps setup and +7.5 ps hold (--only)
n18,2026-12-24,node,0c39701,eco,2,,,,8.9,0.0,11.8,0,0,with the r21 tile no pin over its slew limit (--only electrical); sign-off slack +9.4 ps setup and +11.7 ps hold; flat timing on sign-off's extraction passes (+8.8 ps setup SS)
r21s,2026-12-24,tile,03b61f3,signoff,2,30932,11093,7110,24.0,0.0,7.5,0,0,release run from an empty build tree: SIGNOFF PASS
n18s,2026-12-24,node,03b61f3,signoff,2,14220,7247,4544,9.4,0.0,11.7,0,0,release run from an empty build tree: SIGNOFF PASS; every own check passes (flat timing +8.8 ps SS setup and +7.5 ps FF hold; skew 85.4/90.8 ps)
r21s2,2026-12-24,tile,3050aa4,signoff,2,30932,11093,7110,24.0,0.0,7.5,0,0,release 1.1 run from an empty build tree: SIGNOFF PASS; layout byte-identical to r21s
n18s2,2026-12-24,node,3050aa4,signoff,2,14220,7247,4544,9.4,0.0,11.7,0,0,release 1.1 run from an empty build tree: SIGNOFF PASS; layout byte-identical to n18s; every own check passes with the figures of n18s
r21s3,2026-12-25,tile,3e6c335,signoff,2,30932,11093,7110,24.0,0.0,7.5,0,0,release 1.2 run from an empty build tree: SIGNOFF PASS; layout byte-identical to r21s; power from the stream run (14.52 mW)
n18s3,2026-12-25,node,3e6c335,signoff,2,14220,7247,4544,9.4,0.0,11.7,0,0,release 1.2 run from an empty build tree: SIGNOFF PASS; layout byte-identical to n18s; every own check passes with the figures of n18s; power 283.0 mW
r21s4,2026-12-25,tile,05681f6,signoff,2,30932,11093,7110,24.0,0.0,7.5,0,0,release 1.3 run from an empty build tree: SIGNOFF PASS; every figure equals r21s3
n18s4,2026-12-25,node,05681f6,signoff,2,14220,7247,4544,9.4,0.0,11.7,0,0,release 1.3 run from an empty build tree: SIGNOFF PASS; every figure and own check equals n18s3
r22,2026-12-25,tile_m3,fab5eca,signoff,3,34646,11485,7667,22.3,0.0,7.4,0,0,first three-unit layout: every layout check passes; flow reads -0.8 ps on scan_out[2] (lockup latch 61 um from its leaf) and the flat timing fault's clean run fails
r23,2026-12-25,tile_m3,b34c30a,final,3,34646,11485,,8.0,0.0,7.3,0,,lockup latches on their nearest leaf; ECO hold repair pads exit paths that met hold (ring_out_data[7] setup 67.8 to 14.5 ps)
r24,2026-12-25,tile_m3,b34c30a,signoff,3,34646,11485,7642,34.2,0.0,7.3,0,0,exact hold repair at the ECO stage: 28 checks pass, record not yet written
n19,2026-12-25,node_m3,fab5eca,final,3,,,,13.5,0.0,6.4,,,first three-unit node on the r22 tile: die 595.890 x 508.950 um (ratio 1.171)
n20,2026-12-25,node_m3,b34c30a,signoff,3,14286,,,2.1,0.0,8.0,0,0,node on the r24 tile (ratio 1.171): 29 checks pass; levels and record fail until the tile's record exists
r25,2026-12-25,tile_m3,55854b0,signoff,3,34646,11485,7656,34.6,0.0,7.1,0,0,tile aspect 1.06 (122.202 x 115.560 um): SIGNOFF PASS with --record
n21,2026-12-25,node_m3,55854b0,timing,3,14286,,4496,19.8,0.0,6.1,0,,node on the r25 tile (603.342 x 502.470 um, ratio 1.201): 24 checks pass; own skew check 101.4 ps SS and 106.0 ps FF over 100
n22,2026-12-25,node_m3,d6f2797,timing,3,14286,,,,,,0,,one more fine cell on the top branch: own skew 93.4 ps SS and 93.8 ps FF
r21s5,2026-12-25,tile,882ad7e,signoff,2,30932,11093,7110,24.0,0.0,7.5,0,0,release 2.0 run from an empty build tree: SIGNOFF PASS; final DEF GDS and netlist equal release 1.3's
n18s5,2026-12-25,node,882ad7e,signoff,2,14220,7247,4544,9.4,0.0,11.7,0,0,release 2.0 run from an empty build tree: SIGNOFF PASS; final DEF GDS and netlist equal release 1.3's; own checks equal n18s4
r25s,2026-12-25,tile_m3,882ad7e,signoff,3,34646,11485,7656,34.6,0.0,7.1,0,0,release 2.0 run from an empty build tree: SIGNOFF PASS; layout of r25; 17.27 mW
n23s,2026-12-25,node_m3,882ad7e,signoff,3,14286,7248,4496,16.6,0.0,4.9,0,0,release 2.0 run from an empty build tree: SIGNOFF PASS; layout of n22; own checks pass (flat timing +16.4 ps SS setup and +4.9 ps FF hold; skew 93.4/93.8 ps); 328.3 mW
r26,2026-12-25,tile,a94d65f+,layout,2,,,,20.3,0.0,6.9,0,,ring and chain data registers gated by their valid bits (working tree): 12.352 mW (tile_m3 15.537 mW) at TT; 3382 hold buffers (2372)
r27,2026-12-25,tile,1aa59bb,layout,2,,,,9.5,0.0,8.0,0,,skid loads on a stop and one MAC accumulator clocked per operation: 11.250 mW (tile_m3 14.768 mW); 3322 hold buffers (3458); global-route hold repair added 1631 in tile_m3
r28,2026-12-25,tile_m3,1aa59bb+,layout,3,,,,4.8,0.0,6.6,0,,no hold repair on global-route estimates and exact ECO padding: 2320 hold buffers (from 3458)
r29,2026-12-25,tile,09b9207,layout,2,36978,11108,,12.4,0.0,6.0,0,,one flow for both designs with the derived aspect (1.05 and 1.06): 11.254 mW (tile_m3 14.624 mW); 2108 hold buffers (2320); own skew on sign-off extraction 46.2/26.0 ps; sign-off slack +20.8/+6.2 ps
r30,2026-12-25,tile_m3,09b9207+,layout,3,,,,4.8,0.0,6.7,0,,repair_clock_tree -max_skew 15 on the routed tree: round undone at 43.0 ps from 40.1 ps; dropped
r31,2026-12-25,tile,0a43078-,layout,2,36978,11108,,12.4,0.0,6.0,0,,rebuild for the node runs; same final DEF as r29
r32,2026-12-25,tile,0a43078,views,2,,,,,,,,,latency report of early and late arrivals of both edges; taken back in 0e47186
n24,2026-12-25,node_m3,09b9207+,layout,3,,,,-3.8,-52.4,9.9,0,,release 2.0 node flow on the gated tiles with one extra fine cell for both: own skew 114.2/148.9 ps (node 145.3/70.7 ps) on sign-off extraction; top tree 457 leaves and 12 levels
n25,2026-12-25,node_m3,09b9207+,cts,3,,,,,,,,,leaves of 20 sinks: 506 leaves and 9 to 10 levels; stopped
n26,2026-12-25,node,09b9207+,layout,2,,,,,,,,,no extra fine cell; ECO estimates 60.5 and 86.8 ps; not measured
n27,2026-12-25,node,3504ef4+,layout,2,,,,,,,,,skew rounds on sign-off's extraction: own skew 99.9/128.4 ps (node_m3 112.4/136.4 ps); three line buffers taken out as fine cells
n28,2026-12-25,node,3504ef4+,layout,2,,,,,,,,,line buffer priced at 115/74 ps; node_m3 with -max_sink_slew 60 came out unchanged; not measured
n29,2026-12-25,node,3504ef4+,layout,2,,,,,,,,,top tree leaves aim at 48 ps: own skew 105.2/90.3 ps; node_m3 99.4/103.3 ps with 347 leaves and 382 to 398 ps
n30,2026-12-25,node,0a43078-,layout,2,,,,,,,,,ECO spans of early and late arrivals with the derates on read the top at 184 ps; node_m3 stopped
n31,2026-12-25,node,0a43078,layout,2,,,,,,,,,ECO spans on the skew check's measure: node unchanged 105.2/90.3 ps; node_m3 116.8/126.4 ps; taken back
r33,2026-12-25,tile,7a6f405,layout,2,,,,10.7,0.0,2.7,0,,MAC head read as an AND-OR select: tile_m3 equivalence 26 s where it had no verdict in 1200 s; tile die 116.802 x 111.780 um
n32,2026-12-25,node,7a6f405,signoff,2,14237,,4496.5,17.1,0.0,11.9,0,0,first release record run: tile SIGNOFF PASS (r33); node SIGNOFF FAIL on crossings: chain 9 ended on read_gray_sync[0].u_sync.stage[0]; stopped
n33,2026-12-25,node,7a6f405+,layout,2,,,,,,,,,scan names matched without escapes: crossing still failed (the patterns lost their brackets)
r34,2026-12-25,tile,1bab2c3,layout,2,,,,10.7,0.0,2.7,0,,rebuild with the scan fix: final DEF equal to r33
n34,2026-12-25,node,1bab2c3,layout,2,,,,,,,,,synchronizer index matched by single characters: crossings pass; own skew 93.7/81.8 ps; node_m3 134.1/67.9 ps (a fine cell added a hop from the tree root)
n35,2026-12-25,node_m3,c1748e1,layout,3,,,,,,,,,a fine cell added behind a line buffer stands at the tree root: own skew 96.2/87.6 ps; two-unit node final DEF unchanged
r35s,2026-12-25,tile,1bab2c3,signoff,2,30479,11108,7003.1,31.8,0.0,1.6,0,0,release 2.1 run from an empty build tree: SIGNOFF PASS (28); 11.358 mW; 2211 hold buffers; own checks pass
n34s,2026-12-25,node,1bab2c3,signoff,2,14237,7253,4524.4,18.8,0.0,12.6,0,0,release 2.1 run from an empty build tree: SIGNOFF PASS (30); 232.45 mW; own skew 93.7/81.8 ps; flat timing +18.8/+7.6 ps
r35s_m3,2026-12-25,tile_m3,c1748e1,signoff,3,33927,11503,7577.9,9.9,0.0,5.2,0,0,release 2.1 run from an empty build tree: SIGNOFF PASS (28); 14.635 mW; 2269 hold buffers; own checks pass
n35s_m3,2026-12-25,node_m3,c1748e1,signoff,3,14434,7252,4734.7,5.7,0.0,10.9,0,0,release 2.1 run from an empty build tree: SIGNOFF PASS (30); 286.64 mW; own skew 96.2/87.6 ps; flat timing +0.7/+7.2 ps; 8999 top hold buffers
r36,2026-12-25,tile,732372f+,final,2,30479,11108,7016.2,14.9,0.0,7.1,0,,outline from the measured growth of r35s (11.7%); placement density 0.55 and pins over the edge: die 12653 um2; 58.0% routed; 2399 hold buffers; tile_m3 13665 um2 at 58.0%
n36,2026-12-25,node,732372f+,final,2,,,,11.4,0.0,,,,nodes on the r36 tiles: 277354 and 295475 um2; about 7000 and 7900 top hold buffers from the repair on global-route estimates and at every end near the margin
n37,2026-12-25,node,732372f+,final,2,,,,-3.9,-6.5,5.1,,,hold repaired to -20 ps on estimates and only at routed ends short of 5 ps: 2987 and 2877 top hold buffers; signoff --only: setup -0.2 ps and hold -2.0 ps at FF (3 scan hops)
r37,2026-12-25,tile,732372f+,final,2,,,6914.5,15.2,0.0,6.7,0,,HB delay cells for hold padding and slack recovery: 1427 hold buffers (110 um2 against 207); recovery gave 5 um2
n38,2026-12-25,node,732372f+,final,2,,,,1.6,0.0,5.0,,,HB delay cells for the nodes' hold padding: 1428 and 1865 top hold buffers
n39,2026-12-25,node,732372f+,final,2,,,,13.5,0.0,,,,exact extraction in the routed repair and 10 ps of setup kept: 1427 and 1868 top hold buffers
r38,2026-12-25,tile,b15cdab+,final,2,,,6914.5,,,,0,,every fix so far in the main build; source of the area figures (growth 10.2% and 10.5%)
n40,2026-12-25,node,b15cdab+,final,2,,,4156.2,11.3,0.0,,,,route stage pads no hold and the ECO pads after the clock balance: 1418 and 1453 top hold buffers; source of the strip figures (4059 and 4079 um2)
r39,2026-12-25,tile,6b2bfe1,signoff,2,30479,,6953.3,-8.5,-8.5,6.7,0,0,outline from the r38 and n40 figures: die 12514 um2; signoff: setup -8.5 ps through an input port buffer resized to HB1xp67; 10.994 mW
n41,2026-12-25,node,6b2bfe1,final,2,,,,31.5,0.0,,,,nodes 274272 and 292562 um2; 1300 and 1290 top hold buffers
r40,2026-12-25,tile,c082d35,final,2,,,,-0.4,-0.4,6.8,0,,input port buffers kept out of hold resizing; tile_m3 -36.5 ps at the chain entry gate's enable
r41,2026-12-25,tile,eaa6200,final,2,,,,-0.4,-0.4,6.8,0,,no slack recovery (its revert also dropped the delay cells from the tile ECO); tile_m3 -36.3 ps at the entry gate (RVT from placement on)
r42,2026-12-25,tile_m3,eaa6200+,final,3,,,,-13.0,-13.0,6.8,0,,a gate short at its enable takes the SLVT cell: -13.0 ps
r43,2026-12-26,tile,2a0a09f-,final,2,,,,10.2,0.0,7.4,0,,chain valid link split 390/310 and delay cells back in the ECO: tile_m3 +0.6 ps at chain_in_stop
r45,2026-12-26,tile,2a0a09f,signoff,2,30369,11108,6916.5,31.4,0.0,6.8,0,0,stop link split 230/370: dies 12464 and 13653 um2 at 58.1% and 57.9%; 1551 and 1535 hold buffers; both tiles pass sign-off but the record (+31.4/+6.8 ps and 10.945 mW; tile_m3 +38.7/+6.9 ps and 14.462 mW)
n45,2026-12-26,node,2a0a09f,final,2,,,4181.5,19.4,0.0,,,,nodes 273369 and 294350 um2; 1564 and 1889 top hold buffers; node_m3 signoff --only: hold -2.9 ps at FF (11 ends)
n46,2026-12-26,node,07e6c33,signoff,2,,,,19.4,0.0,4.3,,,ECO hold margin 12 ps: 1694 and 2332 top hold buffers; slack passes on both nodes (--only); own skew 84.7/103.3 and 89.4/108.9 ps (SS/FF)
n47,2026-12-26,node,07e6c33+,cts,2,,,,,,,,,ECO spans as the skew check counts them (earliest early and latest late of both edges): node_m3 at 104.2 ps by those spans; the two-unit run was stopped
n48,2026-12-26,node,07e6c33+,final,2,,,,,,,,,top branch aimed 60 ps early at the tree stage: node_m3 ECO took a line buffer out for six fine cells and read 122 ps; stopped
n49,2026-12-26,node,07e6c33+,signoff,2,,,,,,,,,tree stage leaves one line buffer fewer than fits: node_m3 own skew 98.5/86.5 ps (97.7 by the ECO's spans) and slack passes (--only); two-unit node 112.4 ps by the ECO's spans
n50,2026-12-26,node,07e6c33+,cts,2,,,,,,,,,one line buffer fewer only where four fine cells take the rest: picked the wrong count in both nodes at the tree stage; stopped
n51,2026-12-26,node,53e7be1+,eco,2,,,,,,,,,experiment: the ECO may add a line buffer and take fine cells out: two-unit node 106.7 ps by the spans; the recreated line buffers kept their names and stayed locked in legalization (DPL-0033); not kept
r46s,2026-12-26,tile,53e7be1,signoff,2,30369,11099,6916.5,31.4,0.0,6.8,0,0,release 2.2 run from an empty build tree: SIGNOFF PASS (28); die 12464 um2 at 58.1%; 10.945 mW; 1551 hold buffers; own checks pass
n52s,2026-12-26,node,53e7be1,signoff,2,14223,7247,4167.8,23.9,0.0,-4.8,0,0,release 2.2 run from an empty build tree: SIGNOFF FAIL on slack (hold -4.8 ps at FF on the tile 14 reset); die 273369 um2; 224.85 mW; 1588 top hold buffers; own skew 85.9/119.9 ps and flat hold -6.5 ps at FF fail
r46s_m3,2026-12-26,tile_m3,53e7be1,signoff,3,34082,11494,7563.0,38.7,0.0,6.9,0,0,release 2.2 run from an empty build tree: SIGNOFF PASS (28); die 13653 um2 at 57.9%; 14.462 mW; 1535 hold buffers; own checks pass
n52s_m3,2026-12-26,node_m3,53e7be1,signoff,3,14286,7248,4308.0,2.1,0.0,4.4,0,0,release 2.2 run from an empty build tree: SIGNOFF PASS (30); die 294350 um2; 282.83 mW; 2284 top hold buffers; own skew 98.5/86.5 ps; flat timing +1.4/+4.5 ps
b01,2026-12-26,node,fd1a52e+,bench,2,,,,,,,,,node bench with the locked check of chain_out_valid against chain_out_receiver_up two cycles earlier: FAIL runs aborts (cycle 9740) and credits (cycle 1845); node_m3 the same (cycles 8652 and 1656); the sender took a credit while its registered receiver level was low
b02,2026-12-26,node,39adadc,bench,2,,,,,,,,,send gated by the registered receiver level: bench 16 of 16 on node and node_m3; make model passes; copies with an abort of three cycles pass both models and of two fail
n53p,2026-12-26,node,39adadc,eco,2,14366,7247,4171.3,22.6,0.0,5.4,0,0,layout of the mended top with the tiles of r46s; sign-off slack clocks and electrical alone: hold +5.4 ps at FF; slack fails only on the two pending hold rows; rows removed
n53p_m3,2026-12-26,node_m3,39adadc,eco,3,14278,7248,4176.0,20.7,0.0,6.3,0,0,layout of the mended top with the tiles of r46s_m3; sign-off slack clocks and electrical alone pass
r47s,2026-12-26,tile,743541a,signoff,2,30369,11099,6916.5,31.4,0.0,6.8,0,0,release 2.3 run from an empty build tree: SIGNOFF PASS (28); every recorded figure equal to r46s; own checks pass
n53s,2026-12-26,node,743541a,signoff,2,14366,7247,4171.3,22.6,0.0,5.4,0,0,release 2.3 run from an empty build tree: SIGNOFF PASS (30); die 273369 um2; 224.72 mW; 1728 top hold buffers; own skew 89.6/94.4 ps; flat timing +22.4/+5.3 ps; own checks pass
r47s_m3,2026-12-26,tile_m3,743541a,signoff,3,34082,11494,7563.0,38.7,0.0,6.9,0,0,release 2.3 run from an empty build tree: SIGNOFF PASS (28); every recorded figure equal to r46s_m3; own checks pass
n53s_m3,2026-12-26,node_m3,743541a,signoff,3,14278,7248,4176.0,20.7,0.0,6.3,0,0,release 2.3 run from an empty build tree: SIGNOFF PASS (30); die 294350 um2; 282.36 mW; 1934 top hold buffers; own skew 76.6/78.2 ps; flat timing +20.6/+6.3 ps; own checks pass
