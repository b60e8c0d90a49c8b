# Detailed placement
source flow/settings.tcl
load_stage spares

# Scan stitching and spares loaded some outputs past the fanout limit.
set_dont_use $dont_use_cells
estimate_parasitics -placement
counted repair_design repair_design

# Weak gates on long nets into the pin bands set the worst paths, so setup is repaired once here.
counted {repair_timing -setup} repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage detail_place
write_def $build_dir/detail_place.def
write_verilog $build_dir/detail_place.v
