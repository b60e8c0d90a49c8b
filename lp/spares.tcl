# Spare cells in every unit's region, with both tie levels and spare scan flops on the chains
source flow/settings.tcl
load_stage scan_stitch

# Spare settings
# Each group is named by its label and finds its unit by instance patterns. A unit with split
# gets that many groups over its cells, and clock names the registers whose clock the spare
# flops take, where that differs from the unit's own.
set spare_gates {
    sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 4 sg13g2_mux2_1 2
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_and2_1 2 sg13g2_xor2_1 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 2
set spare_groups {
    u_eq_in      {cells u_eq_in.*}
    u_sequencer  {cells u_sequencer.*}
    u_registers  {cells {u_control.* u_registers.*} clock u_registers.*}
    u_mbist      {cells u_mbist.*}
    u_buffers    {cells u_buffers.*}
    u_derivative {cells u_derivative.*}
    u_transform  {cells u_transform.* split 3}
    u_subtract   {cells u_subtract.*}
    u_output     {cells u_output.*}
}
# Ties stop two loads short of the fanout limit of 8, so that an ECO can still take a constant
# from any of them.
set spare_tie_fanout 6
set spare_window 100.0
# A unit whose cells crowd into the macro pin bands gets its group at the nearest open place
# within this distance of their median.
set spare_reach 300.0
set spare_room 2.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Areas the spares keep out of
# Macros with their halo, and the pin and port bands, whose fences hold other flops.
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
set standard_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isPlaced]} {
        lappend standard_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {double([$box dx]) * [$box dy]}] $inst]
    }
}
set band_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Cells of each unit
set unit_cells {}
set clock_cells {}
dict for {label group} $spare_groups {
    set patterns [dict get $group cells]
    set clock_patterns [expr {[dict exists $group clock] ? [dict get $group clock] : $patterns}]
    dict set unit_cells $label {}
    dict set clock_cells $label {}
    foreach entry $standard_cells {
        set name [[lindex $entry 3] getName]
        if {[matches $name $patterns]} { dict lappend unit_cells $label $entry }
        if {[matches $name $clock_patterns]} { dict lappend clock_cells $label [lindex $entry 3] }
    }
    if {[llength [dict get $unit_cells $label]] == 0} {
        error "spare group $label: no placed cells match $patterns"
    }
}

# Clock net of each unit's registers
# Spare flops take a unit gate's clock or a clock that never stops, never the clock behind a
# gate that serves some registers only, since a change that uses them needs its own enable.
set spare_flop_gates {u_buffers_gate.u_gate u_derivative_gate.u_gate u_transform_gate.u_gate u_subtract_gate.u_gate u_output_gate.u_gate}

proc gate_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_root {net} {
    while {[set gate [gate_driving $net]] ne ""} {
        set net [[$gate findITerm CLK] getNet]
    }
    return [$net getName]
}

set spare_clocks {}
dict for {label registers} $clock_cells {
    set counts {}
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
        dict incr counts [[$pin getNet] getName]
    }
    if {[dict size $counts] == 0} {
        error "spare group $label: no register with a clock net"
    }
    set counts [lsort -stride 2 -index 1 -integer -decreasing $counts]
    set net [$block findNet [lindex $counts 0]]
    while {[set gate [gate_driving $net]] ne "" && [$gate getName] ni $spare_flop_gates} {
        set net [[$gate findITerm CLK] getNet]
    }
    dict set spare_clocks $label [$net getName]
    puts "spare group $label: clock net [$net getName], from [lindex $counts 0] on [lindex $counts 1] of [llength $registers] cells"
}

# Split of a large unit
# A k-means split in two dimensions, started from quantiles in x, which follow the long side of
# the block.
proc split_cells {cells count} {
    set cells [lsort -integer -index 0 $cells]
    set centres {}
    for {set part 0} {$part < $count} {incr part} {
        set entry [lindex $cells [expr {int(($part + 0.5) * [llength $cells] / $count)}]]
        lappend centres [lrange $entry 0 1]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set parts [lrepeat $count {}]
        foreach entry $cells {
            lassign $entry x y
            set best 0
            set best_distance Inf
            for {set part 0} {$part < $count} {incr part} {
                lassign [lindex $centres $part] cx cy
                set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $part
                    set best_distance $distance
                }
            }
            lset parts $best [linsert [lindex $parts $best] end $entry]
        }
        set moved {}
        foreach members $parts centre $centres {
            if {[llength $members] == 0} {
                lappend moved $centre
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach entry $members {
                incr sum_x [lindex $entry 0]
                incr sum_y [lindex $entry 1]
            }
            lappend moved [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $parts
}

# Group points
# The median of a part can fall into a macro, a pin band or between two clusters, so the point
# moves to the nearest placed cell outside the macros and bands. For a part that lies in a pin
# band, that is the band's edge.
set open_cells [lmap entry $standard_cells {
    lassign $entry x y
    expr {[inside $x $y $band_boxes] || [inside $x $y $macro_boxes] ? [continue] : [list $x $y]}
}]
set spare_points {}
dict for {label group} $spare_groups {
    set cells [dict get $unit_cells $label]
    set count [expr {[dict exists $group split] ? [dict get $group split] : 1}]
    set parts [expr {$count > 1 ? [split_cells $cells $count] : [list $cells]}]
    set index 0
    foreach members $parts {
        set name [expr {$count > 1 ? "${label}_$index" : $label}]
        incr index
        if {[llength $members] == 0} {
            error "spare group $name: no cells in its part of the unit"
        }
        set median_x [median [lmap entry $members { lindex $entry 0 }]]
        set median_y [median [lmap entry $members { lindex $entry 1 }]]
        set best ""
        set best_distance Inf
        foreach entry $open_cells {
            lassign $entry x y
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > $spare_reach * $dbu} {
            error "spare group $name: no open place within $spare_reach um of its median"
        }
        dict set spare_points $name [dict create point $best unit $label shift [expr {$best_distance / $dbu}]]
    }
}

# Room at each point
# The free area in a window around the point must hold the group twice over, or the legalizer
# would carry the spares far from their unit.
proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

set flop_master [$db findMaster $spare_flop]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set group_area [expr {$spare_flops * [area $flop_master]}]
set loads [expr {4 * $spare_flops}]
foreach {cell number} $spare_gates {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set group_area [expr {$group_area + $number * [area $master]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr loads $number }
    }
}
set group_area [expr {$group_area + (($loads + $spare_tie_fanout - 1) / $spare_tie_fanout + 1) * [area $low_master]}]
set half [expr {round($spare_window * $dbu / 2)}]
dict for {name entry} $spare_points {
    lassign [dict get $entry point] x y
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set free [overlap $window $core_box]
    foreach box [concat $macro_boxes $band_boxes] {
        set free [expr {$free - [overlap $window $box]}]
    }
    foreach cell $standard_cells {
        lassign $cell cx cy used
        if {[inside $cx $cy [list $window]]} { set free [expr {$free - $used}] }
    }
    if {$free < $spare_room * $group_area} {
        error [format "spare group %s: %.0f um2 free within %.0f um of (%.1f, %.1f), group needs %.0f" $name \
            [expr {$free / $dbu / $dbu}] [expr {$spare_window / 2}] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [expr {$group_area / $dbu / $dbu}]]
    }
}

proc place_spare {inst group} {
    $inst setLocation {*}[dict get $::spare_points $group point]
    $inst setPlacementStatus PLACED
}

# Tie nets
# Loads fill one tie cell of the level up to the limit before the next is placed.
proc tie_net {group level} {
    global tie_state
    if {![info exists tie_state($group,$level)] || [lindex $tie_state($group,$level) 1] >= $::spare_tie_fanout} {
        set block [ord::get_db_block]
        set index [expr {[info exists tie_state($group,$level)] ? [lindex $tie_state($group,$level) 2] + 1 : 0}]
        set master [expr {$level eq "low" ? $::low_master : $::high_master}]
        set tie [odb::dbInst_create $block $master spare_${group}_tie_${level}_$index]
        set net [odb::dbNet_create $block spare_${group}_${level}_$index]
        [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
        place_spare $tie $group
        lappend ::spare_fixed [$tie getName]
        set tie_state($group,$level) [list $net 0 $index]
    }
    lset tie_state($group,$level) 1 [expr {[lindex $tie_state($group,$level) 1] + 1}]
    lindex $tie_state($group,$level) 0
}

# Chain splicing
# A spare flop joins the scan chain of the nearest flop on the same clock port, between that
# flop and the next, so that the block stays full scan and a change that uses the flop keeps its chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set spliced {}

# Clock nets by the port they come from, through the gates
set root_nets {}
foreach net [$block getNets] {
    if {[$net getName] in {clk pclk} || [gate_driving $net] ne ""} {
        dict lappend root_nets [clock_root $net] $net
    }
}

proc splice_chain {flop clock_net point} {
    lassign $point x y
    set best ""
    set best_distance Inf
    set root [clock_root $clock_net]
    if {![dict exists $::root_nets $root]} {
        error "spare flop [$flop getName]: no clock net under $root"
    }
    foreach iterm [concat {*}[lmap net [dict get $::root_nets $root] { $net getITerms }]] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || $inst eq $flop || [dict exists $::spliced [$inst getName]]} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        set next ""
        foreach load [[$q getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} { set next $load }
        }
        if {$next eq ""} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare flop [$flop getName]: no chain link on the clock of $root"
    }
    lassign $best previous next
    set block [ord::get_db_block]
    set link [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
    $next disconnect
    $next connect $link
    [$flop findITerm Q] connect $link
    dict set ::spliced [$previous getName] 1
    dict set ::spliced [$flop getName] 1
    puts [format "spare flop %s: chain after %s, %.1f um away" [$flop getName] [$previous getName] \
        [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# Spare gates and flops
# Gates of a kind alternate between the two levels, all inputs of a gate on one tie. Flops hold
# data low and reset high, and shift on scan_en in their chain.
set spare_fixed {}
set spare_counts {}
dict for {group entry} $spare_points {
    set unit [dict get $entry unit]
    foreach {cell number} $spare_gates {
        set master [$db findMaster $cell]
        set kind [regsub {^sg13g2_(.*)_[0-9]+$} $cell {\1}]
        for {set k 0} {$k < $number} {incr k} {
            set level [expr {$k % 2 ? "high" : "low"}]
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [tie_net $group $level] }
            }
            place_spare $inst $group
            lappend spare_fixed [$inst getName]
            dict incr spare_counts $group,$kind
            dict incr spare_counts $group,$level
        }
    }
    set clock_net [$block findNet [dict get $spare_clocks $unit]]
    for {set k 0} {$k < $spare_flops} {incr k} {
        set flop [odb::dbInst_create $block $flop_master spare_${group}_flop_$k]
        [$flop findITerm D] connect [tie_net $group low]
        [$flop findITerm RESET_B] connect [tie_net $group high]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_enable
        place_spare $flop $group
        splice_chain $flop $clock_net [dict get $entry point]
        dict incr spare_counts $group,flop
    }
    foreach level {low high} {
        dict set spare_counts $group,tie_$level \
            [expr {[info exists tie_state($group,$level)] ? [lindex $tie_state($group,$level) 2] + 1 : 0}]
    }
}
global_connect
set_dont_touch $spare_fixed

# Report
set kinds [lmap {cell number} $spare_gates { regsub {^sg13g2_(.*)_[0-9]+$} $cell {\1} }]
set columns [concat $kinds low high tie_low tie_high flop]
set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-14s %-26s %8s %8s %8s %s  %s" group unit x_um y_um shift_um \
    [join [lmap column $columns { format %9s $column }] ""] clock]
set totals {}
dict for {group entry} $spare_points {
    lassign [dict get $entry point] x y
    set unit [dict get $entry unit]
    set numbers {}
    foreach column $columns {
        lappend numbers [format %9d [dict get $spare_counts $group,$column]]
        dict incr totals $column [dict get $spare_counts $group,$column]
    }
    puts $report [format "%-14s %-26s %8.1f %8.1f %8.1f %s  %s" $group [join [dict get $spare_groups $unit cells] ,] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $entry shift] [join $numbers ""] \
        [dict get $spare_clocks $unit]]
}
set gate_total [tcl::mathop::+ {*}[lmap kind $kinds { dict get $totals $kind }]]
set total [format "total: %d groups, %d gates (%d tied low, %d tied high), %d flops, %d tie cells (%d low, %d high)" \
    [dict size $spare_points] $gate_total [dict get $totals low] [dict get $totals high] [dict get $totals flop] \
    [expr {[dict get $totals tie_low] + [dict get $totals tie_high]}] [dict get $totals tie_low] [dict get $totals tie_high]]
puts $report $total
close $report
puts "spares: $total"

save_stage spares
