name,figure,value
node,bench_block_cycles,184
node,bench_chain_latency_cycles,35
node,bench_mac_units,2
node,block_period_ratio,1
node,cell_area_um2,4524.41
node,core_area_um2,277711
node,die_area_um2,284459
node,excepted_endpoints,498
node,exceptions,16
node,hold_slack_ns,0.012566
node,max_delays_ns,1
node,period_ns,1
node,power_mw,232.449
node,setup_slack_ns,0.018787
node,synth_cells,14237
node,timed_endpoints,48546
node,wire_length_um,759755
node_m3,bench_block_cycles,128
node_m3,bench_chain_latency_cycles,35
node_m3,bench_mac_units,3
node_m3,block_period_ratio,1
node_m3,cell_area_um2,4734.65
node_m3,core_area_um2,296093
node_m3,die_area_um2,303053
node_m3,excepted_endpoints,492
node_m3,exceptions,16
node_m3,hold_slack_ns,0.010939
node_m3,max_delays_ns,1
node_m3,period_ns,1
node_m3,power_mw,286.639
node_m3,setup_slack_ns,0.005661
node_m3,synth_cells,14436
node_m3,timed_endpoints,48544
node_m3,wire_length_um,776114
tile,bench_tile_chain_latency_cycles,2
tile,cell_area_um2,7003.07
tile,core_area_um2,12567.1
tile,die_area_um2,13056.1
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.001637
tile,period_ns,1
tile,power_mw,11.3576
tile,setup_slack_ns,0.031814
tile,synth_cells,30479
tile,timed_endpoints,45858
tile,wire_length_um,310046
tile_m3,bench_tile_chain_latency_cycles,2
tile_m3,cell_area_um2,7577.85
tile_m3,core_area_um2,13606.6
tile_m3,die_area_um2,14115.4
tile_m3,excepted_endpoints,0
tile_m3,exceptions,2
tile_m3,hold_slack_ns,0.005237
tile_m3,period_ns,1
tile_m3,power_mw,14.6355
tile_m3,setup_slack_ns,0.009856
tile_m3,synth_cells,33932
tile_m3,timed_endpoints,47444
tile_m3,wire_length_um,342949
