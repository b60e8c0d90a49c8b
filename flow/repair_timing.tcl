# Timing repair behind the tree, at both corners in both modes
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_scenes cts
set_dont_use $dont_use_cells
estimate_parasitics -placement
timing_summary tree

set block [ord::get_db_block]
set before [lmap inst [$block getInsts] { $inst getName }]

# A derivative may ask for margins on the electrical limits (repair_design_options)
counted repair_design repair_design {*}[expr {[info exists repair_design_options] ? $repair_design_options : ""}]
counted {repair_timing -setup} repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
timing_summary setup

# Hold, with extra margin at the SRAM inputs
# A hold uncertainty on the macro clock pins, in place of the clock's 0.05 ns, adds the margin to
# the checks that the macros capture and to no other. It is taken off once hold is repaired.
set sram_clock_pins [get_pins {*u_sram/*CLK}]
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
}
set_mode func
counted {repair_timing -hold} repair_timing -hold -hold_margin $hold_margin -setup_margin 0
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    unset_clock_uncertainty -hold $sram_clock_pins
}
set_mode func
counted {repair_timing -setup} repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement

# Count of added cells and of hold cells, in the pin bands and elsewhere
set known [dict create]
foreach name $before { dict set known $name 1 }
set bands {}
foreach region [$block getRegions] {
    if {[string match pins_* [$region getName]]} {
        foreach box [$region getBoundaries] { lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
set added 0
set hold_cells 0
set in_band 0
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    incr added
    if {![string match *dlygate* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} continue
    incr hold_cells
    lassign [$inst getLocation] x y
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr in_band; break }
    }
}
estimate_parasitics -placement
timing_summary repair
set report [open $build_dir/reports/repair_cells.txt w]
puts $report "added_cells $added"
puts $report "hold_cells $hold_cells"
puts $report "hold_cells_in_pin_bands $in_band"
close $report
puts "repair: $added cells added, $hold_cells hold cells, $in_band of them in pin bands"
# Scan enable tree
proc enable_tree {net depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set fanout [llength $loads]
    set sinks 0
    set deepest $depth
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
            incr sinks
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            lassign [enable_tree [$output getNet] [expr {$depth + 1}]] below_fanout below_sinks below_depth
            set fanout [expr {max($fanout, $below_fanout)}]
            incr sinks $below_sinks
            set deepest [expr {max($deepest, $below_depth)}]
        }
    }
    list $fanout $sinks $deepest
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] fanout sinks depth
puts "scan enable tree: $sinks pins, largest fanout $fanout, $depth levels"
if {$fanout > $enable_fanout} {
    error "scan_en drives $fanout loads from one net"
}

report_design_area
save_stage repair_timing
