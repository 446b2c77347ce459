name,figure,value
ftr_part,bench_iteration_cycles,15664
ftr_part,bench_workload_cycles,30249
ftr_part,bench_workload_end_ns,1.00851e+06
ftr_part,bench_workload_start_ns,756258
ftr_part,cell_area_um2,342170
ftr_part,core_area_um2,913886
ftr_part,die_area_um2,921303
ftr_part,excepted_endpoints,1392
ftr_part,exceptions,7
ftr_part,hold_slack_ns,0.058914
ftr_part,max_delays_ns,8.333
ftr_part,period_ns,8.333
ftr_part,power_mw,41.2164
ftr_part,setup_slack_ns,0.171262
ftr_part,synth_cells,19881
ftr_part,timed_endpoints,14146
ftr_part,wire_length_um,1.45626e+06
ftr_top,bench_iteration_cycles,15664
ftr_top,bench_workload_cycles,30249
ftr_top,bench_workload_end_ns,1.00851e+06
ftr_top,bench_workload_start_ns,756258
ftr_top,cell_area_um2,391656
ftr_top,core_area_um2,5.02024e+06
ftr_top,die_area_um2,5.28191e+06
ftr_top,excepted_endpoints,1524
ftr_top,exceptions,20
ftr_top,hold_slack_ns,0.080118
ftr_top,max_delays_ns,8.333
ftr_top,period_ns,8.333
ftr_top,power_mw,182.99
ftr_top,setup_slack_ns,0.25974
ftr_top,synth_cells,15503
ftr_top,timed_endpoints,24527
ftr_top,wire_length_um,2.4912e+06
ftr_top_eco,bench_iteration_cycles,15664
ftr_top_eco,bench_workload_cycles,30249
ftr_top_eco,bench_workload_end_ns,1.00851e+06
ftr_top_eco,bench_workload_start_ns,756258
ftr_top_eco,cell_area_um2,389165
ftr_top_eco,core_area_um2,5.02129e+06
ftr_top_eco,die_area_um2,5.28191e+06
ftr_top_eco,excepted_endpoints,1524
ftr_top_eco,exceptions,20
ftr_top_eco,hold_slack_ns,0.065376
ftr_top_eco,max_delays_ns,8.333
ftr_top_eco,period_ns,8.333
ftr_top_eco,power_mw,182.096
ftr_top_eco,setup_slack_ns,0.107176
ftr_top_eco,synth_cells,15503
ftr_top_eco,timed_endpoints,24527
ftr_top_eco,wire_length_um,2.42906e+06
