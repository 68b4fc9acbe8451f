name,figure,value
kinvara_lzc,bench_bytes_per_cycle,1.525
kinvara_lzc,bench_cycles,24785
kinvara_lzc,cell_area_um2,4154.4
kinvara_lzc,core_area_um2,200873
kinvara_lzc,die_area_um2,201945
kinvara_lzc,excepted_endpoints,0
kinvara_lzc,exceptions,2
kinvara_lzc,hold_slack_ns,0.004142
kinvara_lzc,period_ns,1.176
kinvara_lzc,power_mw,260.477
kinvara_lzc,setup_slack_ns,0.028686
kinvara_lzc,synth_cells,20392
kinvara_lzc,timed_endpoints,26662
kinvara_lzc,wire_length_um,738866
lzc_lane,bench_bytes_per_cycle,3.076
lzc_lane,bench_cycles,12286
lzc_lane,cell_area_um2,10022.2
lzc_lane,core_area_um2,22580.7
lzc_lane,die_area_um2,22944.2
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,2
lzc_lane,hold_slack_ns,0.006394
lzc_lane,period_ns,1.176
lzc_lane,power_mw,45.4967
lzc_lane,setup_slack_ns,0.015122
lzc_lane,synth_cells,52407
lzc_lane,timed_endpoints,44082
lzc_lane,wire_length_um,453767
