name,figure,value
tile,bench_tile_chain_latency_cycles,2
tile,cell_area_um2,7252.02
tile,core_area_um2,12312.5
tile,die_area_um2,12796.6
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.000716
tile,period_ns,1
tile,power_mw,12.4911
tile,setup_slack_ns,0.001971
tile,synth_cells,30772
tile,timed_endpoints,45830
tile,wire_length_um,261493
