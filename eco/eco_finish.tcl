# Views of the ECO revision: database, DEF, netlist and pin order
source flow/backend_settings.tcl
source flow/pin_order.tcl
set eco_dir $::env(ECO_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $eco_dir/eco.odb
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
write_pin_order $eco_dir/final_pins.txt
