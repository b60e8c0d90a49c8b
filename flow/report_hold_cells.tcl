# Hold cells of the timing repair, in the pin bands of the macros and elsewhere
source flow/settings.tcl
read_db $build_dir/repair_timing.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(($macro_halo + $pin_band_depth) * $dbu)}]

# Pin bands
# A band runs along the edge that holds the macro's signal pins and reaches the halo and the flop
# band beyond it.
set bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set box [$inst getBBox]
    set gaps [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        west { set band [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
        east { set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
        south { set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        north { set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    }
    dict set bands [$inst getName] [dict create edge $edge box $band]
}
if {[dict size $bands] == 0} {
    error "no macros in $build_dir/repair_timing.odb"
}

# Hold cells, by the repair's names
set hold_cells 0
set in_bands [dict create]
foreach name [dict keys $bands] { dict set in_bands $name 0 }
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name band} $bands {
        lassign [dict get $band box] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict incr in_bands $name
            break
        }
    }
}
if {$hold_cells == 0} {
    error "no hold cells in $build_dir/repair_timing.odb"
}

set total [tcl::mathop::+ {*}[dict values $in_bands]]
set report [open $build_dir/reports/hold_cells.txt w]
foreach channel [list stdout $report] {
    puts $channel "hold_cells $hold_cells"
    puts $channel "hold_cells_in_pin_bands $total"
    dict for {name count} $in_bands {
        puts $channel [format "pin_band %-40s %-5s %d" $name [dict get $bands $name edge] $count]
    }
}
close $report
