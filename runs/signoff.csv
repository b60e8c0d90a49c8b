name,figure,value
ici,bench_iter_cycles_2k,14188
ici,bench_iter_cycles_4k,30265
ici,cell_area_um2,950196
ici,core_area_um2,9.45838e+06
ici,die_area_um2,9.60135e+06
ici,excepted_endpoints,14328
ici,exceptions,11
ici,hold_slack_ns,0.091186
ici,max_delays_ns,50.937
ici,period_ns,10.937
ici,power_mw,23.3965
ici,setup_slack_ns,0.783577
ici,synth_cells,50388
ici,timed_endpoints,44915
ici,wire_length_um,4.24601e+06
ici_eco,bench_iter_cycles_2k,14188
ici_eco,bench_iter_cycles_4k,30265
ici_eco,cell_area_um2,953618
ici_eco,core_area_um2,9.45838e+06
ici_eco,die_area_um2,9.60135e+06
ici_eco,excepted_endpoints,14380
ici_eco,exceptions,11
ici_eco,hold_slack_ns,0.091244
ici_eco,max_delays_ns,50.937
ici_eco,period_ns,10.937
ici_eco,power_mw,23.4539
ici_eco,setup_slack_ns,0.775905
ici_eco,synth_cells,50626
ici_eco,timed_endpoints,44975
ici_eco,wire_length_um,4.31193e+06
