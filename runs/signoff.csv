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
