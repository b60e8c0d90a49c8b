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
