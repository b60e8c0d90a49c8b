# Fill: plain filler cells in every gap of the rows
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_scenes detail_route

filler_placement $fill_cells
global_connect
check_placement
save_stage fill
