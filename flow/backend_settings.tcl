# Back-end settings of ici, clock tree to hand-off, by stage
source flow/settings.tcl

# Corners and modes
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
    lappend fast_libs $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
set mode_sdc {func constraints/ici_func.sdc shift constraints/ici_shift.sdc}
set extraction_rules $platform/IHP_rcx_patterns.rules

# Ports and clock tree
set port_buffer sg13g2_buf_4
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set leaf_size 6
set gated_leaf_gates {u_derivative_gate.u_gate u_subtract_gate.u_gate}
set gated_leaf_size 6
set control_flops u_control.*
set control_spare 8
set sram_gate_delay_cell sg13g2_dlygate4sd3_1
set sram_gate_delay_stages 1
set sram_clock_buffer sg13g2_buf_4
set sram_clock_repeater sg13g2_buf_16
set sram_clock_repeater_distance 800.0
# The macros lead the registers by 1.3 ns at the slow corner, because 5% OCV leaves only about
# 0.4 ns of that at the fast corner, where the SRAM inputs need it for hold. At 1.0 ns most SRAM
# data inputs needed a hold cell.
set sram_clock_advance 1.3
set sram_clock_tolerance 0.05
set sram_clock_window 0.15
set sram_balance_cells {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set enable_fanout 8

# Timing repair
set setup_margin 0.05
set hold_margin 0.03
set sram_hold_margin 0.1

# Routing
# Metal2 keeps 5% more of its tracks than at placement: at 0.65 one gcell edge in the street
# beside the buffer capture flops stayed one track over.
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Fill: plain fill cells only, since the decap cells break the kit's M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off
set handoff_dir $build_dir/handoff

# A derivative's own back-end settings, on top of these
if {[info exists ::env(FLOW_BACKEND_SETTINGS)]} {
    foreach settings $::env(FLOW_BACKEND_SETTINGS) {
        source $settings
    }
}

proc load_scenes {name} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $::build_dir/$name.odb
    foreach {mode sdc} $::mode_sdc {
        read_sdc -mode $mode $sdc
    }
    foreach {mode sdc} $::mode_sdc {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode func
    source $::rc_file
}

proc reread_constraints {} {
    foreach {mode sdc} $::mode_sdc {
        read_sdc -mode $mode $sdc
    }
    set_mode func
}

proc timing_summary {tag} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts [format "%s %-10s setup %7.3f  tns %9.3f  hold %7.3f  hold tns %9.3f" $tag $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
