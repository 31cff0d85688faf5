name,figure,value
haboob,bench_pops_per_kcycle,784
haboob,bench_pops_per_kcycle_collective,790
haboob,bench_startup_cycles,46
haboob,cell_area_um2,12338.6
haboob,core_area_um2,52516
haboob,die_area_um2,54568.9
haboob,excepted_endpoints,10638
haboob,exceptions,10
haboob,hold_slack_ns,0.005679
haboob,max_delays_ns,1
haboob,period_ns,1.06667
haboob,power_mw,182.379
haboob,setup_slack_ns,0.069764
haboob,synth_cells,69270
haboob,timed_endpoints,72866
haboob,wire_length_um,808927
haboob_eco,bench_pops_per_kcycle,784
haboob_eco,bench_pops_per_kcycle_collective,790
haboob_eco,bench_startup_cycles,46
haboob_eco,cell_area_um2,12338.6
haboob_eco,core_area_um2,52516
haboob_eco,die_area_um2,54568.9
haboob_eco,excepted_endpoints,10638
haboob_eco,exceptions,10
haboob_eco,hold_slack_ns,0.005679
haboob_eco,max_delays_ns,1
haboob_eco,period_ns,1.0256
haboob_eco,power_mw,187.414
haboob_eco,setup_slack_ns,0.028694
haboob_eco,synth_cells,69270
haboob_eco,timed_endpoints,72866
haboob_eco,wire_length_um,808927
haboob_fast,bench_pops_per_kcycle,784
haboob_fast,bench_pops_per_kcycle_collective,790
haboob_fast,bench_startup_cycles,46
haboob_fast,cell_area_um2,12335.6
haboob_fast,core_area_um2,52516
haboob_fast,die_area_um2,54568.9
haboob_fast,excepted_endpoints,10638
haboob_fast,exceptions,10
haboob_fast,hold_slack_ns,0.005678
haboob_fast,max_delays_ns,1
haboob_fast,period_ns,0.9524
haboob_fast,power_mw,197.87
haboob_fast,setup_slack_ns,0.007904
haboob_fast,synth_cells,69270
haboob_fast,timed_endpoints,72866
haboob_fast,wire_length_um,808986
