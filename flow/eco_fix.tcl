# ECO on the routed database: timing on extracted wires, repair, incremental route
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_scenes fill
set_dont_use $dont_use_cells
set reports $build_dir/reports
set block [ord::get_db_block]

foreach {mode sdc} $mode_sdc {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $build_dir/fill_$corner.spef
    }
}
timing_summary routed
# Fanout is left out: the antenna diodes count as loads to the repair but not to the fanout rule.
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits_before.txt

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack -$side -scene [$scene name] }]
}
set limits [expr {[file size $reports/eco_limits_before.txt] > 0}]

# A level that states routed_slew_margin repairs slew and capacitance on the routed wires with that
# margin, because sign-off's slow corner takes 1.12 times the nominal capacitance of this extraction.
set slew_margin [expr {[info exists routed_slew_margin] ? $routed_slew_margin : 0}]
set added 0
set changed 0
set touched {}
# A level that states routed_hold_margin repairs hold on every endpoint under that margin, in every
# build, and not only once some endpoint is below zero.
set hold_floor [expr {[info exists routed_hold_margin] ? $routed_hold_margin : 0}]
set eco_hold_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
set hold_before [worst min]
set hold_cells 0
if {[worst max] >= 0 && $hold_before >= $hold_floor && !$limits && $slew_margin == 0} {
    puts "eco: nothing to fix on the routed database"
} else {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    if {$limits || $slew_margin > 0} {
        counted repair_design repair_design -slew_margin $slew_margin
    }
    if {[worst max] < 0} {
        counted {repair_timing -setup} repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    # A margin repair alone leaves hold alone unless it made an endpoint fall below the floor
    if {$slew_margin == 0 || $hold_before < $hold_floor || [worst min] < $hold_floor} {
        counted {repair_timing -hold} repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement

    # Wires of every net whose pins were added, resized or moved are routed again.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $placed $name]} {
            incr added
            if {[string match *dlygate* [[$inst getMaster] getName]] || [string match hold* $name]} { incr hold_cells }
        } elseif {[dict get $placed $name] ne $now} {
            incr changed
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
        check_antennas -report_file $reports/eco_antennas.rpt
    }
    filler_placement $fill_cells
    global_connect
    check_placement
}
puts "eco: $added cells added, $changed resized or moved, [llength $touched] nets routed again"
set report [open $reports/eco_cells.txt w]
puts $report "added_cells $added"
puts $report "changed_cells $changed"
puts $report "rerouted_nets [llength $touched]"
if {[info exists routed_hold_margin]} {
    puts $report "hold_margin $routed_hold_margin"
    puts $report "hold_worst_before [format %.3f $hold_before]"
    puts $report "hold_cells $hold_cells"
}
close $report
save_stage eco_fix
