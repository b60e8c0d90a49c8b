# Macro placement: two rows facing the street, twiddle tables on the east edge
source flow/settings.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set grid [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round($macro_gap * $dbu)}]

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc snap {value step} {
    expr {($value / $step) * $step}
}

# North row, pins down
set x $core_x0
foreach pattern $north_row {
    set inst [find_instance $pattern]
    set master [$inst getMaster]
    place_at $inst [snap $x $grid] [expr {$core_y1 - [$master getHeight]}] $north_orient
    set x [expr {[snap $x $grid] + [$master getWidth] + $gap}]
}

# South row, mirrored so the pins face up
set x $core_x0
foreach pattern $south_row {
    if {$pattern eq "channel"} {
        set x [expr {$x - $gap + round($channel_width * $dbu)}]
        continue
    }
    set inst [find_instance $pattern]
    set master [$inst getMaster]
    place_at $inst [snap $x $grid] $core_y0 $south_orient
    set x [expr {[snap $x $grid] + [$master getWidth] + $gap}]
}

# Twiddle tables at the east end of the work street. Turned (R270), they stand on the east edge
# with their pins west. Unturned (east_orient gives the upper and the lower table's orientation),
# each stands clear of the pin edge of the work macro behind it by table_clearance, its own pins
# facing the middle of the street.
set work_height [[[find_instance [lindex $north_row end]] getMaster] getHeight]
set upper [find_instance $east_upper]
set lower [find_instance $east_lower]
set upper_orient [lindex $east_orient 0]
set lower_orient [lindex $east_orient end]
if {$upper_orient eq "R270"} {
    set turned_width [[$upper getMaster] getHeight]
    set turned_height [[$upper getMaster] getWidth]
    set east_x [snap [expr {$core_x1 - $turned_width}] $grid]
    place_at $upper $east_x [expr {$core_y1 - $work_height - $gap - $turned_height}] $upper_orient
    place_at $lower $east_x [expr {$core_y0 + $work_height + $gap}] $lower_orient
} else {
    set clearance [expr {round($table_clearance * $dbu)}]
    set table_height [[$upper getMaster] getHeight]
    set east_x [snap [expr {$core_x1 - [[$upper getMaster] getWidth]}] $grid]
    place_at $upper $east_x [expr {$core_y1 - $work_height - $clearance - $table_height}] $upper_orient
    place_at $lower $east_x [expr {$core_y0 + $work_height + $clearance}] $lower_orient
}

# Rows cut around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages in the gaps of each row and at the channel mouth
proc soft_blockage {x0 y0 x1 y1} {
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}
set halo [expr {round($macro_halo * $dbu)}]
foreach row [list $north_row $south_row] {
    set previous ""
    foreach pattern $row {
        if {$pattern eq "channel"} continue
        set inst [find_instance $pattern]
        set box [$inst getBBox]
        if {$previous ne ""} {
            set left [$previous getBBox]
            set height [expr {min([$box getDY], [$left getDY])}]
            if {[$box yMin] == $core_y0} {
                set y0 $core_y0
                set y1 [expr {$core_y0 + $height + $halo}]
            } else {
                set y0 [expr {$core_y1 - $height - $halo}]
                set y1 $core_y1
            }
            soft_blockage [$left xMax] $y0 [$box xMin] $y1
        }
        set previous $inst
    }
}
set channel_west [[find_instance [lindex $south_row [expr {[lsearch $south_row channel] - 1}]]] getBBox]
set channel_east [[find_instance [lindex $south_row [expr {[lsearch $south_row channel] + 1}]]] getBBox]
soft_blockage [$channel_west xMax] $core_y0 [$channel_east xMin] [expr {[$channel_east yMax] + $halo}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-45s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

save_stage macros
