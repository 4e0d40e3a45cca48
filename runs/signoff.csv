name,figure,value
amc_slice,bench_egress_flits_per_kcycle,2000
amc_slice,bench_ingress_messages_per_kcycle,4000
amc_slice,bench_workload_window_end_ns,4043
amc_slice,bench_workload_window_start_ns,407
amc_slice,cell_area_um2,13036.6
amc_slice,core_area_um2,43171.4
amc_slice,die_area_um2,44104.6
amc_slice,excepted_endpoints,0
amc_slice,exceptions,2
amc_slice,hold_slack_ns,0.005608
amc_slice,period_ns,0.909
amc_slice,power_mw,107.216
amc_slice,setup_slack_ns,0.046846
amc_slice,synth_cells,56781
amc_slice,timed_endpoints,88068
amc_slice,wire_length_um,908603
wragby_amc,bench_egress_flits_per_kcycle,2000
wragby_amc,bench_ingress_messages_per_kcycle,4000
wragby_amc,bench_workload_window_end_ns,4043
wragby_amc,bench_workload_window_start_ns,407
wragby_amc,cell_area_um2,23738
wragby_amc,core_area_um2,296003
wragby_amc,die_area_um2,296834
wragby_amc,excepted_endpoints,0
wragby_amc,exceptions,2
wragby_amc,hold_slack_ns,0.00757
wragby_amc,period_ns,0.909
wragby_amc,power_mw,524.059
wragby_amc,setup_slack_ns,0.005408
wragby_amc,synth_cells,88720
wragby_amc,timed_endpoints,169210
wragby_amc,wire_length_um,2.80047e+06
