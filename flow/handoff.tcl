# Hand-off views of one revision, from its build folder; the Liberty model of one corner per session
source flow/backend_settings.tcl
set corner $::env(HANDOFF_CORNER)
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "no libraries for corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $rc_file

# Parasitics
# A scene defined after a plain read_spef is timed without the file, so the file is read under a
# name and each scene names it.
read_spef -name routed $build_dir/final_$corner.spef

# Modes
foreach {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed
}

# Abstract and constraints
# The constraints are read again once their scenes time the extracted wires, so that every port
# delay refers to the register at the mean arrival of the routed tree.
if {$corner eq "slow"} {
    foreach {mode sdc} $mode_sdc {
        read_sdc -mode $mode $sdc
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    foreach mode [dict keys $mode_sdc] {
        write_sdc -mode $mode $handoff_dir/${top}_$mode.sdc
    }
}

# Timing model
# The model is written without the input drivers, which would count the driving cell into every
# arc and hide hold at the top level. The functional constraints are read once more for it, with
# set_driving_cell made a no-op, because set_drive does not override a driving cell.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc -mode model $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
define_scene model_$corner -mode model -liberty $libs -spef routed
write_timing_model -scene model_$corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
