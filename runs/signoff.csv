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
haboob12,bench_pops_per_kcycle,795
haboob12,bench_pops_per_kcycle_collective,799
haboob12,bench_startup_cycles,81
haboob12,cell_area_um2,10987.6
haboob12,core_area_um2,46634.9
haboob12,die_area_um2,48571.3
haboob12,excepted_endpoints,8942
haboob12,exceptions,10
haboob12,hold_slack_ns,0.007222
haboob12,max_delays_ns,1
haboob12,period_ns,1.06667
haboob12,power_mw,82.5898
haboob12,setup_slack_ns,0.095578
haboob12,synth_cells,61070
haboob12,timed_endpoints,63644
haboob12,wire_length_um,705775
haboob12_eco,bench_pops_per_kcycle,795
haboob12_eco,bench_pops_per_kcycle_collective,799
haboob12_eco,bench_startup_cycles,81
haboob12_eco,cell_area_um2,10987.6
haboob12_eco,core_area_um2,46634.9
haboob12_eco,die_area_um2,48571.3
haboob12_eco,excepted_endpoints,8942
haboob12_eco,exceptions,10
haboob12_eco,hold_slack_ns,0.007222
haboob12_eco,max_delays_ns,1
haboob12_eco,period_ns,1.0256
haboob12_eco,power_mw,83.9681
haboob12_eco,setup_slack_ns,0.054509
haboob12_eco,synth_cells,61070
haboob12_eco,timed_endpoints,63644
haboob12_eco,wire_length_um,705775
haboob_eco,bench_pops_per_kcycle,784
haboob_eco,bench_pops_per_kcycle_collective,790
haboob_eco,bench_startup_cycles,46
haboob_eco,cell_area_um2,12464.3
haboob_eco,core_area_um2,52516
haboob_eco,die_area_um2,54568.9
haboob_eco,excepted_endpoints,10730
haboob_eco,exceptions,10
haboob_eco,hold_slack_ns,0.00731
haboob_eco,max_delays_ns,1
haboob_eco,period_ns,1.0256
haboob_eco,power_mw,93.2268
haboob_eco,setup_slack_ns,0.019329
haboob_eco,synth_cells,69656
haboob_eco,timed_endpoints,71390
haboob_eco,wire_length_um,821295
haboob_fast,bench_pops_per_kcycle,784
haboob_fast,bench_pops_per_kcycle_collective,790
haboob_fast,bench_startup_cycles,46
haboob_fast,cell_area_um2,12461.5
haboob_fast,core_area_um2,52516
haboob_fast,die_area_um2,54568.9
haboob_fast,excepted_endpoints,10730
haboob_fast,exceptions,10
haboob_fast,hold_slack_ns,0.007189
haboob_fast,max_delays_ns,1
haboob_fast,period_ns,0.9524
haboob_fast,power_mw,96.261
haboob_fast,setup_slack_ns,0.008702
haboob_fast,synth_cells,69656
haboob_fast,timed_endpoints,71390
haboob_fast,wire_length_um,821371
haboob_metal,bench_pops_per_kcycle,784
haboob_metal,bench_pops_per_kcycle_collective,790
haboob_metal,bench_startup_cycles,46
haboob_metal,cell_area_um2,12464.4
haboob_metal,core_area_um2,52516
haboob_metal,die_area_um2,54568.9
haboob_metal,excepted_endpoints,10730
haboob_metal,exceptions,10
haboob_metal,hold_slack_ns,0.00731
haboob_metal,max_delays_ns,1
haboob_metal,period_ns,1.06667
haboob_metal,power_mw,91.7564
haboob_metal,setup_slack_ns,0.045552
haboob_metal,synth_cells,69656
haboob_metal,timed_endpoints,71390
haboob_metal,wire_length_um,821294
haboob_power,bench_pops_per_kcycle,784
haboob_power,bench_pops_per_kcycle_collective,790
haboob_power,bench_startup_cycles,46
haboob_power,cell_area_um2,12464.4
haboob_power,core_area_um2,52516
haboob_power,die_area_um2,54568.9
haboob_power,excepted_endpoints,10714
haboob_power,exceptions,10
haboob_power,hold_slack_ns,0.00731
haboob_power,max_delays_ns,1
haboob_power,period_ns,1.06667
haboob_power,power_mw,91.7517
haboob_power,setup_slack_ns,0.045552
haboob_power,synth_cells,69575
haboob_power,timed_endpoints,71374
haboob_power,wire_length_um,820218
haboob_summary,bench_pops_per_kcycle,784
haboob_summary,bench_pops_per_kcycle_collective,790
haboob_summary,bench_startup_cycles,46
haboob_summary,cell_area_um2,12374.7
haboob_summary,core_area_um2,52516
haboob_summary,die_area_um2,54568.9
haboob_summary,excepted_endpoints,10714
haboob_summary,exceptions,10
haboob_summary,hold_slack_ns,0.005679
haboob_summary,max_delays_ns,1
haboob_summary,period_ns,1.06667
haboob_summary,power_mw,182.504
haboob_summary,setup_slack_ns,0.045525
haboob_summary,synth_cells,69642
haboob_summary,timed_endpoints,73018
haboob_summary,wire_length_um,818583
haboob_v256,bench_pops_per_kcycle,784
haboob_v256,bench_pops_per_kcycle_collective,790
haboob_v256,bench_startup_cycles,46
haboob_v256,cell_area_um2,12405
haboob_v256,core_area_um2,51184.1
haboob_v256,die_area_um2,53210.6
haboob_v256,excepted_endpoints,10726
haboob_v256,exceptions,10
haboob_v256,hold_slack_ns,0.008463
haboob_v256,max_delays_ns,1
haboob_v256,period_ns,1.0256
haboob_v256,power_mw,88.583
haboob_v256,setup_slack_ns,0.042728
haboob_v256,synth_cells,69455
haboob_v256,timed_endpoints,71364
haboob_v256,wire_length_um,806146
