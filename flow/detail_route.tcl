# Detailed route on the global routes, then antennas again
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_scenes global_route
set_dont_use $dont_use_cells
set reports $build_dir/reports

detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1

# Antennas left by the router get diodes and one more routing pass
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/detail_route_antennas.rpt
}

check_placement
report_design_area
save_stage detail_route
write_def $build_dir/detail_route.def
