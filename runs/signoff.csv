name,figure,value
svx_bank,bench_cycles,8161
svx_bank,bench_idle_end_ns,6792
svx_bank,bench_idle_start_ns,4813
svx_bank,bench_line_rate_permille,1000
svx_bank,bench_load_end_ns,4487
svx_bank,bench_load_start_ns,2557
svx_bank,bench_zero_line_latency_cycles,15
svx_bank,cell_area_um2,2480.85
svx_bank,core_area_um2,11726.5
svx_bank,die_area_um2,12738
svx_bank,excepted_endpoints,0
svx_bank,exceptions,2
svx_bank,hold_slack_ns,0.010031
svx_bank,period_ns,0.943
svx_bank,power_mw,15.4913
svx_bank,setup_slack_ns,0.003672
svx_bank,synth_cells,13598
svx_bank,timed_endpoints,16730
svx_bank,wire_length_um,155590
svx_slice,bench_cycles,8161
svx_slice,bench_idle_end_ns,6792
svx_slice,bench_idle_start_ns,4813
svx_slice,bench_line_rate_permille,1000
svx_slice,bench_load_end_ns,4487
svx_slice,bench_load_start_ns,2557
svx_slice,bench_zero_line_latency_cycles,15
svx_slice,cell_area_um2,4329.91
svx_slice,core_area_um2,106642
svx_slice,die_area_um2,109792
svx_slice,excepted_endpoints,570
svx_slice,exceptions,12
svx_slice,hold_slack_ns,0.009883
svx_slice,max_delays_ns,5.943
svx_slice,period_ns,0.943
svx_slice,power_mw,119.466
svx_slice,setup_slack_ns,0.003903
svx_slice,synth_cells,16858
svx_slice,timed_endpoints,28245
svx_slice,wire_length_um,830549
svx_slice_eco1,bench_cycles,8161
svx_slice_eco1,bench_idle_end_ns,6792
svx_slice_eco1,bench_idle_start_ns,4813
svx_slice_eco1,bench_line_rate_permille,1000
svx_slice_eco1,bench_load_end_ns,4487
svx_slice_eco1,bench_load_start_ns,2557
svx_slice_eco1,bench_zero_line_latency_cycles,15
svx_slice_eco1,cell_area_um2,4329.91
svx_slice_eco1,core_area_um2,106642
svx_slice_eco1,die_area_um2,109792
svx_slice_eco1,excepted_endpoints,570
svx_slice_eco1,exceptions,12
svx_slice_eco1,hold_slack_ns,0.009883
svx_slice_eco1,max_delays_ns,5.943
svx_slice_eco1,period_ns,0.943
svx_slice_eco1,power_mw,119.467
svx_slice_eco1,setup_slack_ns,0.003903
svx_slice_eco1,synth_cells,16858
svx_slice_eco1,timed_endpoints,28245
svx_slice_eco1,wire_length_um,830549
svx_slice_eco2,bench_cycles,8161
svx_slice_eco2,bench_idle_end_ns,6792
svx_slice_eco2,bench_idle_start_ns,4813
svx_slice_eco2,bench_line_rate_permille,1000
svx_slice_eco2,bench_load_end_ns,4487
svx_slice_eco2,bench_load_start_ns,2557
svx_slice_eco2,bench_zero_line_latency_cycles,15
svx_slice_eco2,cell_area_um2,4329.91
svx_slice_eco2,core_area_um2,106642
svx_slice_eco2,die_area_um2,109792
svx_slice_eco2,excepted_endpoints,570
svx_slice_eco2,exceptions,12
svx_slice_eco2,hold_slack_ns,0.009883
svx_slice_eco2,max_delays_ns,5.943
svx_slice_eco2,period_ns,0.943
svx_slice_eco2,power_mw,119.481
svx_slice_eco2,setup_slack_ns,0.003903
svx_slice_eco2,synth_cells,16858
svx_slice_eco2,timed_endpoints,28245
svx_slice_eco2,wire_length_um,830549
svx_walker,bench_cycles,8161
svx_walker,bench_idle_end_ns,6792
svx_walker,bench_idle_start_ns,4813
svx_walker,bench_line_rate_permille,1000
svx_walker,bench_load_end_ns,4487
svx_walker,bench_load_start_ns,2557
svx_walker,bench_zero_line_latency_cycles,15
svx_walker,cell_area_um2,4646
svx_walker,core_area_um2,21700.6
svx_walker,die_area_um2,22992.1
svx_walker,excepted_endpoints,0
svx_walker,exceptions,2
svx_walker,hold_slack_ns,0.007248
svx_walker,period_ns,0.943
svx_walker,power_mw,39.4198
svx_walker,setup_slack_ns,0.019731
svx_walker,synth_cells,25210
svx_walker,timed_endpoints,25064
svx_walker,wire_length_um,311178
svx_walker_eco1,bench_cycles,8161
svx_walker_eco1,bench_idle_end_ns,6792
svx_walker_eco1,bench_idle_start_ns,4813
svx_walker_eco1,bench_line_rate_permille,1000
svx_walker_eco1,bench_load_end_ns,4487
svx_walker_eco1,bench_load_start_ns,2557
svx_walker_eco1,bench_zero_line_latency_cycles,15
svx_walker_eco1,cell_area_um2,4648.41
svx_walker_eco1,core_area_um2,21700.6
svx_walker_eco1,die_area_um2,22992.1
svx_walker_eco1,eco_changed_pct,0.115443
svx_walker_eco1,excepted_endpoints,0
svx_walker_eco1,exceptions,2
svx_walker_eco1,hold_slack_ns,0.006087
svx_walker_eco1,period_ns,0.943
svx_walker_eco1,power_mw,39.4208
svx_walker_eco1,setup_slack_ns,0.00382
svx_walker_eco1,synth_cells,25227
svx_walker_eco1,timed_endpoints,25064
svx_walker_eco1,wire_length_um,311647
svx_walker_eco2,bench_cycles,8161
svx_walker_eco2,bench_idle_end_ns,6792
svx_walker_eco2,bench_idle_start_ns,4813
svx_walker_eco2,bench_line_rate_permille,1000
svx_walker_eco2,bench_load_end_ns,4487
svx_walker_eco2,bench_load_start_ns,2557
svx_walker_eco2,bench_zero_line_latency_cycles,15
svx_walker_eco2,cell_area_um2,4661.53
svx_walker_eco2,core_area_um2,21700.6
svx_walker_eco2,die_area_um2,22992.1
svx_walker_eco2,eco_changed_pct,0.972154
svx_walker_eco2,excepted_endpoints,0
svx_walker_eco2,exceptions,2
svx_walker_eco2,hold_slack_ns,0.006562
svx_walker_eco2,period_ns,0.943
svx_walker_eco2,power_mw,39.4345
svx_walker_eco2,setup_slack_ns,0.000908
svx_walker_eco2,synth_cells,25293
svx_walker_eco2,timed_endpoints,25068
svx_walker_eco2,wire_length_um,315512
