name,figure,value
ici,bench_iter_cycles_2k,14188
ici,bench_iter_cycles_4k,30266
ici,cell_area_um2,958803
ici,core_area_um2,9.45838e+06
ici,die_area_um2,9.60135e+06
ici,excepted_endpoints,14584
ici,exceptions,11
ici,hold_slack_ns,0.049032
ici,max_delays_ns,50.937
ici,period_ns,10.937
ici,power_mw,21.8184
ici,setup_slack_ns,1.80975
ici,synth_cells,51294
ici,timed_endpoints,45683
ici,wire_length_um,4.27648e+06
ici_compact,bench_iter_cycles_2k,14188
ici_compact,bench_iter_cycles_4k,30266
ici_compact,cell_area_um2,956327
ici_compact,core_area_um2,6.63627e+06
ici_compact,die_area_um2,6.75962e+06
ici_compact,excepted_endpoints,14666
ici_compact,exceptions,11
ici_compact,hold_slack_ns,0.059801
ici_compact,max_delays_ns,50.937
ici_compact,period_ns,10.937
ici_compact,power_mw,19.2368
ici_compact,setup_slack_ns,1.38773
ici_compact,synth_cells,51211
ici_compact,timed_endpoints,45798
ici_compact,wire_length_um,3.9137e+06
ici_eco,bench_iter_cycles_2k,14188
ici_eco,bench_iter_cycles_4k,30266
ici_eco,cell_area_um2,962234
ici_eco,core_area_um2,9.45838e+06
ici_eco,die_area_um2,9.60135e+06
ici_eco,eco_cells_changed,169
ici_eco,eco_cells_removed,0
ici_eco,eco_cells_resized,0
ici_eco,excepted_endpoints,14636
ici_eco,exceptions,11
ici_eco,hold_slack_ns,0.051069
ici_eco,max_delays_ns,50.937
ici_eco,period_ns,10.937
ici_eco,power_mw,21.8706
ici_eco,setup_slack_ns,1.81004
ici_eco,synth_cells,53522
ici_eco,timed_endpoints,45743
ici_eco,wire_length_um,4.3383e+06
ici_eco_id,bench_iter_cycles_2k,14188
ici_eco_id,bench_iter_cycles_4k,30266
ici_eco_id,cell_area_um2,962234
ici_eco_id,core_area_um2,9.45838e+06
ici_eco_id,die_area_um2,9.60135e+06
ici_eco_id,eco_id_cells_added,0
ici_eco_id,eco_id_cells_removed,0
ici_eco_id,eco_id_cells_resized,0
ici_eco_id,eco_id_nets_rerouted,6
ici_eco_id,excepted_endpoints,14636
ici_eco_id,exceptions,11
ici_eco_id,hold_slack_ns,0.051069
ici_eco_id,max_delays_ns,50.937
ici_eco_id,period_ns,10.937
ici_eco_id,power_mw,21.8706
ici_eco_id,setup_slack_ns,1.81004
ici_eco_id,synth_cells,50979
ici_eco_id,timed_endpoints,45743
ici_eco_id,wire_length_um,4.33847e+06
ici_fast,bench_iter_cycles_2k,14188
ici_fast,bench_iter_cycles_4k,30266
ici_fast,cell_area_um2,968262
ici_fast,core_area_um2,6.63627e+06
ici_fast,die_area_um2,6.75962e+06
ici_fast,excepted_endpoints,14666
ici_fast,exceptions,11
ici_fast,hold_slack_ns,0.094124
ici_fast,max_delays_ns,49.114
ici_fast,period_ns,9.114
ici_fast,power_mw,22.8874
ici_fast,setup_slack_ns,0.196813
ici_fast,synth_cells,51463
ici_fast,timed_endpoints,45808
ici_fast,wire_length_um,3.944e+06
ici_fast_eco,bench_iter_cycles_2k,14188
ici_fast_eco,bench_iter_cycles_4k,30266
ici_fast_eco,cell_area_um2,968262
ici_fast_eco,core_area_um2,6.63627e+06
ici_fast_eco,die_area_um2,6.75962e+06
ici_fast_eco,excepted_endpoints,14672
ici_fast_eco,exceptions,11
ici_fast_eco,fast_eco_cells_added,0
ici_fast_eco,fast_eco_cells_removed,0
ici_fast_eco,fast_eco_cells_resized,0
ici_fast_eco,fast_eco_nets_rerouted,95
ici_fast_eco,hold_slack_ns,0.092775
ici_fast_eco,max_delays_ns,49.114
ici_fast_eco,period_ns,9.114
ici_fast_eco,power_mw,22.8921
ici_fast_eco,setup_slack_ns,0.195429
ici_fast_eco,synth_cells,51405
ici_fast_eco,timed_endpoints,45812
ici_fast_eco,wire_length_um,3.95498e+06
ici_lp,bench_iter_cycles_2k,14188
ici_lp,bench_iter_cycles_4k,30266
ici_lp,cell_area_um2,961383
ici_lp,core_area_um2,9.45838e+06
ici_lp,die_area_um2,9.60135e+06
ici_lp,excepted_endpoints,14662
ici_lp,exceptions,11
ici_lp,hold_slack_ns,0.088189
ici_lp,max_delays_ns,50.937
ici_lp,period_ns,10.937
ici_lp,power_mw,19.2434
ici_lp,setup_slack_ns,1.38507
ici_lp,synth_cells,51220
ici_lp,timed_endpoints,45796
ici_lp,wire_length_um,4.31813e+06
