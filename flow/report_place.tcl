# Timing at placement: slow corner, ideal clocks, scan flops and clock gates in place
source flow/settings.tcl
load_stage detail_place

estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max > $reports/place_wns.txt
report_wns >> $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt

# Congestion by a trial global route
set_routing_layers -signal $signal_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# Static drop estimate, with a flat input activity of 0.2 in place of a workload
set_power_activity -input -activity 0.2
report_power > $reports/place_power.txt
foreach net {VDD VSS} {
    utl::redirectFileBegin $reports/place_ir_$net.txt
    analyze_power_grid -net $net
    utl::redirectFileEnd
}
