# Layout settings of ici, by stage

set top ici
set build_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# Libraries
# The LEFs come from the platform where it has one, because sign-off reads the DEF with those
# (its TopVia1 rule is named differently from the kit's). Liberty comes from the kit, as in
# synthesis: the platform's copy of the 2048x64 view limits A_DOUT to 6.4e-14 pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
    if {[file exists $platform/lef/$cell.lef]} {
        lappend macro_lefs $platform/lef/$cell.lef
    } else {
        lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
    }
    lappend slow_libs $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
set sdc_file constraints/ici_func.sdc
set rc_file $platform/setRC.tcl

# Floorplan
set site CoreSite
set utilization 0.52
set aspect_ratio 2.0

# The outline was fixed at RTL freeze from the frozen netlist at 52%, and the
# chip holds this footprint, so later netlists keep it.
set die_width 4371.84
set die_height 2196.18
set core_width 4351.68
set core_height 2173.50
set macro_halo 10.0
set macro_gap 20.0
set channel_width 120.0
set route_layer_max Metal5
set signal_layer_min Metal2

# Macro rows, west to east, as instance patterns
set north_row {
    *u_buffer0_even*u_sram *u_buffer1_even*u_sram *u_buffer2_even*u_sram
    *u_work0*u_sram *u_work1*u_sram
}
set south_row {
    *u_buffer0_odd*u_sram *u_buffer1_odd*u_sram *u_buffer2_odd*u_sram
    channel
    *u_work2*u_sram *u_work3*u_sram
}
set east_upper *u_twiddle0*u_sram
set east_lower *u_twiddle1*u_sram
set north_orient R0
set south_orient MX
set east_orient R270

# Pins
set west_pins {eq_valid eq_ready eq_data[*]}
set east_pins {dm_valid dm_ready dm_data[*]}
set south_pins {clk pclk rst_n presetn apb_* bist_* scan_*}
set west_layers {Metal3 Metal5}
set east_layers {Metal3 Metal5}
set south_layers {Metal2 Metal4}
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 100.0
set top_strap_spacing 10.0
set band_strap_width 8.0
set band_strap_spacing 6.0
set macro_strap_width 5.0
set macro_strap_pitch 200.0
set stub_share 0.5

# Scan
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains_clk 7
set scan_chains_pclk 1
set synchronizer_first_stage {*.stage1$*}
set scan_out_gate sg13g2_and2_2

# Global placement
set place_density 0.60
set pin_band_depth 40.0
set port_band_depth 40.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Spare cells
set spare_cells {
    sg13g2_nand2_1 40 sg13g2_nor2_1 40 sg13g2_inv_1 30
    sg13g2_mux2_1 20 sg13g2_a21oi_1 20
}
set spare_regions {*u_derivative* *u_subtract*}

# Timing and congestion at placement
set report_paths 20
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc load_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_sdc $::sdc_file
    source $::rc_file
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Runs a repair command and prints the cells it inserted and removed, and the tie cells among them,
# by instance name, for the cell accounting (scripts/cell_accounting.py). The repair commands' own
# summaries are not used for these counts: the setup repair's can differ from the cells that it
# leaves, and repair_design's leaves out the tie cells that it inserts.
proc counted {step args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    set result [uplevel 1 $args]
    set inserted 0
    set ties_inserted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            dict unset before $name
            continue
        }
        incr inserted
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { incr ties_inserted }
    }
    set ties_removed [llength [lsearch -all -glob [dict values $before] sg13g2_tie*]]
    puts "cells: $step: $inserted inserted, [dict size $before] removed;\
        tie cells: $ties_inserted inserted, $ties_removed removed"
    return $result
}

# Signal pins from a table of scripts/pin_table.py, which must name exactly the block's ports
proc place_pins_from_table {path} {
    set table [dict create]
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} { error "$path: cannot read '$line'" }
        lassign $line port layer x y width height
        dict set table $port [list $layer $x $y $width $height]
    }
    close $stream
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend ports [$bterm getName]
    }
    if {[lsort $ports] ne [lsort [dict keys $table]]} {
        error "pins: the ports differ from those of $path"
    }
    foreach port $ports {
        lassign [dict get $table $port] layer x y width height
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    }
    puts "pins: [llength $ports] placed from $path"
}

# A derivative's own settings, on top of these, in the order given
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings $::env(FLOW_SETTINGS) {
        source $settings
    }
}
