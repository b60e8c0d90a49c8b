# Final views: database, DEF, netlist and pin order, then SPEF a corner
source flow/backend_settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/eco_fix.odb

# Database and DEF come before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Pin order, edge by edge
source flow/pin_order.tcl
write_pin_order $build_dir/final_pins.txt

# The kit's rules file holds one model, so the corners share the nominal wires. Sign-off extracts
# its own at each corner.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
    write_spef $build_dir/final_$corner.spef
}
