name,figure,value
bru,bench_cycles,63045
bru,bench_frame_end_ns,58429.2
bru,bench_frame_start_ns,1153.3
bru,bench_mb_cycles,382
bru,cell_area_um2,6455.35
bru,core_area_um2,24389
bru,die_area_um2,25110.4
bru,die_aspect,2
bru,excepted_endpoints,13814
bru,exceptions,15
bru,hold_slack_ns,0.005483
bru,max_delays_ns,3.443
bru,period_ns,0.943
bru,power_mw,74.8533
bru,setup_slack_ns,0.031558
bru,synth_cells,34184
bru,timed_endpoints,35480
bru,wire_length_um,341626
