name,figure,value
lzc_lane,bench_bytes_per_cycle,1.525
lzc_lane,bench_cycles,24785
lzc_lane,cell_area_um2,10572.1
lzc_lane,core_area_um2,25701.6
lzc_lane,die_area_um2,26070.2
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,2
lzc_lane,hold_slack_ns,0.009975
lzc_lane,period_ns,1.176
lzc_lane,power_mw,50.9953
lzc_lane,setup_slack_ns,0.018764
lzc_lane,synth_cells,65541
lzc_lane,timed_endpoints,45148
lzc_lane,wire_length_um,477947
