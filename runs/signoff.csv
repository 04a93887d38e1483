name,figure,value
csm,bench_cycles,7692
csm,bench_in_gbps,67.85
csm,bench_out_gbps,135.74
csm,bench_peak_desc_0,9
csm,bench_peak_desc_1,3
csm,bench_peak_rob_0,529
csm,bench_peak_rob_1,256
csm,bench_workload_end_ns,5073.3
csm,bench_workload_start_ns,1735.1
csm,cell_area_um2,7611.93
csm,core_area_um2,30246.9
csm,die_area_um2,31018.3
csm,excepted_endpoints,1338
csm,exceptions,16
csm,hold_slack_ns,0.00309
csm,max_delays_ns,10.943
csm,period_ns,0.943
csm,power_mw,117.643
csm,setup_slack_ns,0.003308
csm,synth_cells,34325
csm,timed_endpoints,45171
csm,wire_length_um,444222
csm_eco,bench_cycles,7692
csm_eco,bench_in_gbps,67.85
csm_eco,bench_out_gbps,135.74
csm_eco,bench_peak_desc_0,9
csm_eco,bench_peak_desc_1,3
csm_eco,bench_peak_rob_0,529
csm_eco,bench_peak_rob_1,256
csm_eco,bench_workload_end_ns,5073.3
csm_eco,bench_workload_start_ns,1735.1
csm_eco,cell_area_um2,7611.93
csm_eco,core_area_um2,30246.9
csm_eco,die_area_um2,31018.3
csm_eco,excepted_endpoints,1338
csm_eco,exceptions,16
csm_eco,hold_slack_ns,0.00309
csm_eco,max_delays_ns,10.909
csm_eco,period_ns,0.909
csm_eco,power_mw,119.961
csm_eco,setup_slack_ns,0.008497
csm_eco,synth_cells,34325
csm_eco,timed_endpoints,45171
csm_eco,wire_length_um,444222
