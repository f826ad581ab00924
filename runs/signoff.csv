name,figure,value
bru,bench_cycles,63045
bru,bench_frame_end_ns,58429.2
bru,bench_frame_start_ns,1153.3
bru,bench_mb_cycles,382
bru,cell_area_um2,6261.15
bru,core_area_um2,24151
bru,die_area_um2,24869
bru,die_aspect,2
bru,excepted_endpoints,14258
bru,exceptions,15
bru,hold_slack_ns,0.0078
bru,max_delays_ns,3.443
bru,period_ns,0.943
bru,power_mw,74.2095
bru,setup_slack_ns,0.016884
bru,synth_cells,33174
bru,timed_endpoints,33877
bru,wire_length_um,331784
