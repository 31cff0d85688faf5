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
haboob_eco,cell_area_um2,12375.3
haboob_eco,core_area_um2,52516
haboob_eco,die_area_um2,54568.9
haboob_eco,excepted_endpoints,10714
haboob_eco,exceptions,10
haboob_eco,hold_slack_ns,0.004607
haboob_eco,max_delays_ns,1
haboob_eco,period_ns,1.0256
haboob_eco,power_mw,187.533
haboob_eco,setup_slack_ns,0.021621
haboob_eco,synth_cells,69642
haboob_eco,timed_endpoints,73018
haboob_eco,wire_length_um,817823
haboob_fast,bench_pops_per_kcycle,784
haboob_fast,bench_pops_per_kcycle_collective,790
haboob_fast,bench_startup_cycles,46
haboob_fast,cell_area_um2,12373.2
haboob_fast,core_area_um2,52516
haboob_fast,die_area_um2,54568.9
haboob_fast,excepted_endpoints,10714
haboob_fast,exceptions,10
haboob_fast,hold_slack_ns,0.005804
haboob_fast,max_delays_ns,1
haboob_fast,period_ns,0.9524
haboob_fast,power_mw,198
haboob_fast,setup_slack_ns,0.008655
haboob_fast,synth_cells,69642
haboob_fast,timed_endpoints,73018
haboob_fast,wire_length_um,817937
haboob_summary,bench_pops_per_kcycle,784
haboob_summary,bench_pops_per_kcycle_collective,790
haboob_summary,bench_startup_cycles,46
haboob_summary,cell_area_um2,12375.3
haboob_summary,core_area_um2,52516
haboob_summary,die_area_um2,54568.9
haboob_summary,excepted_endpoints,10714
haboob_summary,exceptions,10
haboob_summary,hold_slack_ns,0.004607
haboob_summary,max_delays_ns,1
haboob_summary,period_ns,1.06667
haboob_summary,power_mw,182.494
haboob_summary,setup_slack_ns,0.056147
haboob_summary,synth_cells,69642
haboob_summary,timed_endpoints,73018
haboob_summary,wire_length_um,817823
