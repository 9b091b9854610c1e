name,figure,value
mxq_slice,bench_cycles,2097
mxq_slice,bench_input_rate_pct,96.17
mxq_slice,cell_area_um2,3708.6
mxq_slice,core_area_um2,8196.53
mxq_slice,die_area_um2,8595.9
mxq_slice,excepted_endpoints,0
mxq_slice,exceptions,3
mxq_slice,hold_slack_ns,0.008181
mxq_slice,period_ns,0.941
mxq_slice,power_mw,37.1254
mxq_slice,setup_slack_ns,0.032751
mxq_slice,synth_cells,20670
mxq_slice,timed_endpoints,21288
mxq_slice,wire_length_um,138086
mxq_slice_1200,bench_cycles,2097
mxq_slice_1200,bench_input_rate_pct,96.17
mxq_slice_1200,cell_area_um2,3914.16
mxq_slice_1200,core_area_um2,8196.53
mxq_slice_1200,die_area_um2,8595.9
mxq_slice_1200,excepted_endpoints,0
mxq_slice_1200,exceptions,3
mxq_slice_1200,hold_slack_ns,0.010798
mxq_slice_1200,period_ns,0.833
mxq_slice_1200,power_mw,41.4687
mxq_slice_1200,setup_slack_ns,0.031763
mxq_slice_1200,synth_cells,22095
mxq_slice_1200,timed_endpoints,22116
mxq_slice_1200,wire_length_um,147284
mxq_slice_1200lp,bench_cycles,2097
mxq_slice_1200lp,bench_input_rate_pct,96.17
mxq_slice_1200lp,cell_area_um2,3827.96
mxq_slice_1200lp,core_area_um2,8196.53
mxq_slice_1200lp,die_area_um2,8595.9
mxq_slice_1200lp,excepted_endpoints,0
mxq_slice_1200lp,exceptions,3
mxq_slice_1200lp,hold_slack_ns,0.009498
mxq_slice_1200lp,period_ns,0.833
mxq_slice_1200lp,power_mw,38.8414
mxq_slice_1200lp,setup_slack_ns,0.034262
mxq_slice_1200lp,synth_cells,19754
mxq_slice_1200lp,timed_endpoints,22412
mxq_slice_1200lp,wire_length_um,143796
mxq_slice_1200sp,bench_cycles,2097
mxq_slice_1200sp,bench_input_rate_pct,96.17
mxq_slice_1200sp,cell_area_um2,3976.14
mxq_slice_1200sp,core_area_um2,8196.53
mxq_slice_1200sp,die_area_um2,8595.9
mxq_slice_1200sp,excepted_endpoints,0
mxq_slice_1200sp,exceptions,3
mxq_slice_1200sp,hold_slack_ns,0.0096
mxq_slice_1200sp,period_ns,0.833
mxq_slice_1200sp,power_mw,41.7411
mxq_slice_1200sp,setup_slack_ns,0.024563
mxq_slice_1200sp,synth_cells,22095
mxq_slice_1200sp,timed_endpoints,22116
mxq_slice_1200sp,wire_length_um,148771
mxq_slice_eco1,bench_cycles,2097
mxq_slice_eco1,bench_input_rate_pct,96.17
mxq_slice_eco1,cell_area_um2,3963.18
mxq_slice_eco1,core_area_um2,8196.53
mxq_slice_eco1,die_area_um2,8595.9
mxq_slice_eco1,eco_added_per_patch_cell,1.55985
mxq_slice_eco1,eco_removed_per_patch_cell,0.0242424
mxq_slice_eco1,excepted_endpoints,0
mxq_slice_eco1,exceptions,3
mxq_slice_eco1,hold_slack_ns,0.007869
mxq_slice_eco1,period_ns,0.941
mxq_slice_eco1,power_mw,37.9092
mxq_slice_eco1,setup_slack_ns,0.032751
mxq_slice_eco1,synth_cells,21990
mxq_slice_eco1,timed_endpoints,22116
mxq_slice_eco1,wire_length_um,166268
rona_mxq,bench_cycles,2097
rona_mxq,bench_input_rate_pct,96.17
rona_mxq,cell_area_um2,3225.62
rona_mxq,core_area_um2,99132.6
rona_mxq,die_area_um2,100576
rona_mxq,excepted_endpoints,0
rona_mxq,exceptions,2
rona_mxq,hold_slack_ns,0.003254
rona_mxq,period_ns,0.941
rona_mxq,power_mw,322.574
rona_mxq,setup_slack_ns,0.152669
rona_mxq,synth_cells,9023
rona_mxq,timed_endpoints,22512
rona_mxq,wire_length_um,642976
rona_mxq_1200,bench_cycles,2097
rona_mxq_1200,bench_input_rate_pct,96.17
rona_mxq_1200,cell_area_um2,3260.09
rona_mxq_1200,core_area_um2,99132.6
rona_mxq_1200,die_area_um2,100576
rona_mxq_1200,excepted_endpoints,0
rona_mxq_1200,exceptions,2
rona_mxq_1200,hold_slack_ns,0.010086
rona_mxq_1200,period_ns,0.833
rona_mxq_1200,power_mw,360.85
rona_mxq_1200,setup_slack_ns,0.051753
rona_mxq_1200,synth_cells,9024
rona_mxq_1200,timed_endpoints,22512
rona_mxq_1200,wire_length_um,637065
rona_mxq_1200lp,bench_cycles,2097
rona_mxq_1200lp,bench_input_rate_pct,96.17
rona_mxq_1200lp,cell_area_um2,3228.81
rona_mxq_1200lp,core_area_um2,99132.6
rona_mxq_1200lp,die_area_um2,100576
rona_mxq_1200lp,excepted_endpoints,0
rona_mxq_1200lp,exceptions,2
rona_mxq_1200lp,hold_slack_ns,0.004516
rona_mxq_1200lp,period_ns,0.833
rona_mxq_1200lp,power_mw,339.922
rona_mxq_1200lp,setup_slack_ns,0.074223
rona_mxq_1200lp,synth_cells,9024
rona_mxq_1200lp,timed_endpoints,22512
rona_mxq_1200lp,wire_length_um,637413
rona_mxq_1200sp,bench_cycles,2097
rona_mxq_1200sp,bench_input_rate_pct,96.17
rona_mxq_1200sp,cell_area_um2,3227.24
rona_mxq_1200sp,core_area_um2,99132.6
rona_mxq_1200sp,die_area_um2,100576
rona_mxq_1200sp,excepted_endpoints,0
rona_mxq_1200sp,exceptions,2
rona_mxq_1200sp,hold_slack_ns,0.004402
rona_mxq_1200sp,period_ns,0.833
rona_mxq_1200sp,power_mw,363.081
rona_mxq_1200sp,setup_slack_ns,0.055371
rona_mxq_1200sp,synth_cells,9024
rona_mxq_1200sp,timed_endpoints,22512
rona_mxq_1200sp,wire_length_um,644144
rona_mxq_eco1,bench_cycles,2097
rona_mxq_eco1,bench_input_rate_pct,96.17
rona_mxq_eco1,cell_area_um2,3225.62
rona_mxq_eco1,core_area_um2,99132.6
rona_mxq_eco1,die_area_um2,100576
rona_mxq_eco1,excepted_endpoints,0
rona_mxq_eco1,exceptions,2
rona_mxq_eco1,hold_slack_ns,0.003254
rona_mxq_eco1,period_ns,0.941
rona_mxq_eco1,power_mw,328.883
rona_mxq_eco1,setup_slack_ns,0.152669
rona_mxq_eco1,synth_cells,9023
rona_mxq_eco1,timed_endpoints,22512
rona_mxq_eco1,wire_length_um,642976
