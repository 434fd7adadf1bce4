name,figure,value
node,bench_block_cycles,184
node,bench_chain_latency_cycles,35
node,bench_mac_units,2
node,block_period_ratio,1
node,cell_area_um2,4544.15
node,core_area_um2,276386
node,die_area_um2,283156
node,excepted_endpoints,492
node,exceptions,16
node,hold_slack_ns,0.011709
node,max_delays_ns,1
node,period_ns,1
node,power_mw,283.029
node,setup_slack_ns,0.009362
node,synth_cells,14220
node,timed_endpoints,48540
node,wire_length_um,755901
node_m3,bench_block_cycles,128
node_m3,bench_chain_latency_cycles,35
node_m3,bench_mac_units,3
node_m3,block_period_ratio,1
node_m3,cell_area_um2,4495.58
node_m3,core_area_um2,296201
node_m3,die_area_um2,303161
node_m3,excepted_endpoints,498
node_m3,exceptions,16
node_m3,hold_slack_ns,0.004909
node_m3,max_delays_ns,1
node_m3,period_ns,1
node_m3,power_mw,328.314
node_m3,setup_slack_ns,0.016574
node_m3,synth_cells,14286
node_m3,timed_endpoints,48550
node_m3,wire_length_um,762176
tile,bench_tile_chain_latency_cycles,2
tile,cell_area_um2,7110.14
tile,core_area_um2,12492.1
tile,die_area_um2,12979.7
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.007493
tile,period_ns,1
tile,power_mw,14.515
tile,setup_slack_ns,0.024027
tile,synth_cells,30932
tile,timed_endpoints,45830
tile,wire_length_um,318755
tile_m3,bench_tile_chain_latency_cycles,2
tile_m3,cell_area_um2,7656.13
tile_m3,core_area_um2,13612.8
tile_m3,die_area_um2,14121.7
tile_m3,excepted_endpoints,0
tile_m3,exceptions,2
tile_m3,hold_slack_ns,0.007137
tile_m3,period_ns,1
tile_m3,power_mw,17.2729
tile_m3,setup_slack_ns,0.034618
tile_m3,synth_cells,34646
tile_m3,timed_endpoints,47404
tile_m3,wire_length_um,335518
