# Parasitics of a routed stage, one SPEF a corner
source flow/backend_settings.tcl
set stage $::env(EXTRACT_STAGE)
read_liberty [lindex $slow_libs 0]
foreach lib [lrange $slow_libs 1 end] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb

# The kit's rules file holds one model, so both corners get the same nominal wires. Sign-off
# extracts its own at each corner.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
    write_spef $build_dir/${stage}_$corner.spef
}
