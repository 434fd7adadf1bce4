name,figure,value
node,bench_block_cycles,184
node,bench_chain_latency_cycles,35
node,bench_mac_units,2
node,block_period_ratio,1
node,cell_area_um2,4171.34
node,core_area_um2,266767
node,die_area_um2,273369
node,excepted_endpoints,498
node,exceptions,16
node,hold_slack_ns,0.005355
node,max_delays_ns,1
node,period_ns,1
node,power_mw,224.719
node,setup_slack_ns,0.022575
node,synth_cells,14366
node,timed_endpoints,48546
node,wire_length_um,764777
node_m3,bench_block_cycles,128
node_m3,bench_chain_latency_cycles,35
node_m3,bench_mac_units,3
node_m3,block_period_ratio,1
node_m3,cell_area_um2,4176.02
node_m3,core_area_um2,287482
node_m3,die_area_um2,294350
node_m3,excepted_endpoints,498
node_m3,exceptions,16
node_m3,hold_slack_ns,0.00626
node_m3,max_delays_ns,1
node_m3,period_ns,1
node_m3,power_mw,282.355
node_m3,setup_slack_ns,0.020693
node_m3,synth_cells,14278
node_m3,timed_endpoints,48550
node_m3,wire_length_um,764279
tile,bench_tile_chain_latency_cycles,2
tile,cell_area_um2,6916.5
tile,core_area_um2,11986.2
tile,die_area_um2,12463.9
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.00681
tile,period_ns,1
tile,power_mw,10.9452
tile,setup_slack_ns,0.031374
tile,synth_cells,30369
tile,timed_endpoints,45858
tile,wire_length_um,314685
tile_m3,bench_tile_chain_latency_cycles,2
tile_m3,cell_area_um2,7563.03
tile_m3,core_area_um2,13152.7
tile_m3,die_area_um2,13653
tile_m3,excepted_endpoints,0
tile_m3,exceptions,2
tile_m3,hold_slack_ns,0.006939
tile_m3,period_ns,1
tile_m3,power_mw,14.4615
tile_m3,setup_slack_ns,0.038731
tile_m3,synth_cells,34082
tile_m3,timed_endpoints,47444
tile_m3,wire_length_um,358681
