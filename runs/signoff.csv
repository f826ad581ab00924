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
bru_1200,bench_cycles,63084
bru_1200,bench_frame_end_ns,51627.7
bru_1200,bench_frame_start_ns,1032.9
bru_1200,bench_mb_cycles,382
bru_1200,cell_area_um2,6741.57
bru_1200,core_area_um2,24868.4
bru_1200,die_area_um2,25596.8
bru_1200,die_aspect,2
bru_1200,excepted_endpoints,14606
bru_1200,exceptions,15
bru_1200,hold_slack_ns,0.008366
bru_1200,max_delays_ns,3.333
bru_1200,period_ns,0.833
bru_1200,power_mw,85.6932
bru_1200,setup_slack_ns,0.02879
bru_1200,synth_cells,35239
bru_1200,timed_endpoints,35985
bru_1200,wire_length_um,344164
bru_1200_eco1,bench_cycles,63084
bru_1200_eco1,bench_frame_end_ns,51627.7
bru_1200_eco1,bench_frame_start_ns,1032.9
bru_1200_eco1,bench_mb_cycles,382
bru_1200_eco1,cell_area_um2,6741.57
bru_1200_eco1,core_area_um2,24868.4
bru_1200_eco1,die_area_um2,25596.8
bru_1200_eco1,die_aspect,2
bru_1200_eco1,excepted_endpoints,14612
bru_1200_eco1,exceptions,15
bru_1200_eco1,hold_slack_ns,0.008366
bru_1200_eco1,max_delays_ns,3.333
bru_1200_eco1,period_ns,0.833
bru_1200_eco1,power_mw,85.6993
bru_1200_eco1,setup_slack_ns,0.029738
bru_1200_eco1,synth_cells,35608
bru_1200_eco1,timed_endpoints,35991
bru_1200_eco1,wire_length_um,345691
bru_1200_lp,bench_cycles,63084
bru_1200_lp,bench_frame_end_ns,51627.7
bru_1200_lp,bench_frame_start_ns,1032.9
bru_1200_lp,bench_mb_cycles,382
bru_1200_lp,cell_area_um2,6815.14
bru_1200_lp,core_area_um2,24868.4
bru_1200_lp,die_area_um2,25596.8
bru_1200_lp,die_aspect,2
bru_1200_lp,excepted_endpoints,15258
bru_1200_lp,exceptions,15
bru_1200_lp,hold_slack_ns,0.009044
bru_1200_lp,max_delays_ns,3.333
bru_1200_lp,period_ns,0.833
bru_1200_lp,power_mw,64.6475
bru_1200_lp,setup_slack_ns,0.034693
bru_1200_lp,synth_cells,35829
bru_1200_lp,timed_endpoints,35796
bru_1200_lp,wire_length_um,341414
bru_eco1,bench_cycles,63059
bru_eco1,bench_frame_end_ns,58434.9
bru_eco1,bench_frame_start_ns,1158.9
bru_eco1,bench_mb_cycles,382
bru_eco1,cell_area_um2,6520.73
bru_eco1,core_area_um2,24389
bru_eco1,die_area_um2,25110.4
bru_eco1,die_aspect,2
bru_eco1,excepted_endpoints,14186
bru_eco1,exceptions,15
bru_eco1,hold_slack_ns,0.006768
bru_eco1,max_delays_ns,3.443
bru_eco1,period_ns,0.943
bru_eco1,power_mw,74.9552
bru_eco1,setup_slack_ns,0.030859
bru_eco1,synth_cells,34572
bru_eco1,timed_endpoints,35798
bru_eco1,wire_length_um,345834
