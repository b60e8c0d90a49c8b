name,figure,value
ici,bench_iter_cycles_2k,14188
ici,bench_iter_cycles_4k,30266
ici,cell_area_um2,950693
ici,core_area_um2,9.45838e+06
ici,die_area_um2,9.60135e+06
ici,excepted_endpoints,14944
ici,exceptions,11
ici,hold_slack_ns,0.087286
ici,max_delays_ns,50.937
ici,period_ns,10.937
ici,power_mw,21.6791
ici,setup_slack_ns,1.61433
ici,synth_cells,50784
ici,timed_endpoints,45683
ici,wire_length_um,4.22494e+06
ici_compact,bench_iter_cycles_2k,14188
ici_compact,bench_iter_cycles_4k,30266
ici_compact,cell_area_um2,959696
ici_compact,core_area_um2,6.63627e+06
ici_compact,die_area_um2,6.75962e+06
ici_compact,excepted_endpoints,15022
ici_compact,exceptions,11
ici_compact,hold_slack_ns,0.086336
ici_compact,max_delays_ns,50.937
ici_compact,period_ns,10.937
ici_compact,power_mw,19.2571
ici_compact,setup_slack_ns,0.503453
ici_compact,synth_cells,51126
ici_compact,timed_endpoints,45796
ici_compact,wire_length_um,3.94316e+06
ici_eco,bench_iter_cycles_2k,14188
ici_eco,bench_iter_cycles_4k,30266
ici_eco,cell_area_um2,954133
ici_eco,core_area_um2,9.45838e+06
ici_eco,die_area_um2,9.60135e+06
ici_eco,eco_cells_changed,170
ici_eco,eco_cells_removed,0
ici_eco,eco_cells_resized,0
ici_eco,excepted_endpoints,14996
ici_eco,exceptions,11
ici_eco,hold_slack_ns,0.08731
ici_eco,max_delays_ns,50.937
ici_eco,period_ns,10.937
ici_eco,power_mw,21.7302
ici_eco,setup_slack_ns,1.61203
ici_eco,synth_cells,51077
ici_eco,timed_endpoints,45743
ici_eco,wire_length_um,4.28441e+06
ici_eco_id,bench_iter_cycles_2k,14188
ici_eco_id,bench_iter_cycles_4k,30266
ici_eco_id,cell_area_um2,954133
ici_eco_id,core_area_um2,9.45838e+06
ici_eco_id,die_area_um2,9.60135e+06
ici_eco_id,eco_id_cells_added,0
ici_eco_id,eco_id_cells_removed,0
ici_eco_id,eco_id_cells_resized,0
ici_eco_id,eco_id_nets_rerouted,6
ici_eco_id,excepted_endpoints,14996
ici_eco_id,exceptions,11
ici_eco_id,hold_slack_ns,0.087312
ici_eco_id,max_delays_ns,50.937
ici_eco_id,period_ns,10.937
ici_eco_id,power_mw,21.7304
ici_eco_id,setup_slack_ns,1.61203
ici_eco_id,synth_cells,51047
ici_eco_id,timed_endpoints,45743
ici_eco_id,wire_length_um,4.28455e+06
ici_fast,bench_iter_cycles_2k,14188
ici_fast,bench_iter_cycles_4k,30266
ici_fast,cell_area_um2,966558
ici_fast,core_area_um2,6.63627e+06
ici_fast,die_area_um2,6.75962e+06
ici_fast,excepted_endpoints,15026
ici_fast,exceptions,11
ici_fast,hold_slack_ns,0.08255
ici_fast,max_delays_ns,49.114
ici_fast,period_ns,9.114
ici_fast,power_mw,22.656
ici_fast,setup_slack_ns,0.125052
ici_fast,synth_cells,51514
ici_fast,timed_endpoints,45808
ici_fast,wire_length_um,3.92341e+06
ici_fast_eco,bench_iter_cycles_2k,14188
ici_fast_eco,bench_iter_cycles_4k,30266
ici_fast_eco,cell_area_um2,966558
ici_fast_eco,core_area_um2,6.63627e+06
ici_fast_eco,die_area_um2,6.75962e+06
ici_fast_eco,excepted_endpoints,15032
ici_fast_eco,exceptions,11
ici_fast_eco,fast_eco_cells_added,0
ici_fast_eco,fast_eco_cells_removed,0
ici_fast_eco,fast_eco_cells_resized,0
ici_fast_eco,fast_eco_nets_rerouted,101
ici_fast_eco,hold_slack_ns,0.08255
ici_fast_eco,max_delays_ns,49.114
ici_fast_eco,period_ns,9.114
ici_fast_eco,power_mw,22.6639
ici_fast_eco,setup_slack_ns,0.123979
ici_fast_eco,synth_cells,51434
ici_fast_eco,timed_endpoints,45812
ici_fast_eco,wire_length_um,3.94305e+06
ici_lp,bench_iter_cycles_2k,14188
ici_lp,bench_iter_cycles_4k,30266
ici_lp,cell_area_um2,959032
ici_lp,core_area_um2,9.45838e+06
ici_lp,die_area_um2,9.60135e+06
ici_lp,excepted_endpoints,15022
ici_lp,exceptions,11
ici_lp,hold_slack_ns,0.015705
ici_lp,max_delays_ns,50.937
ici_lp,period_ns,10.937
ici_lp,power_mw,19.1006
ici_lp,setup_slack_ns,0.956809
ici_lp,synth_cells,51218
ici_lp,timed_endpoints,45796
ici_lp,wire_length_um,4.27036e+06
