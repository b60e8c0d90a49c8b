# Floorplan and scan targets, held against a placed DEF and the flow's settings
source flow/settings.tcl
set def $build_dir/detail_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc verdict {name problems {figure ""}} {
    if {[llength $problems]} {
        puts "check $name: FAIL $figure"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        incr ::failures
    } else {
        puts "check $name: PASS $figure"
    }
}
proc um {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Utilization at the floorplan, from the synthesized cell area. A routed database
# adds tree, hold and filler cells to it, so the figure is left to the floorplan.
if {$routed} {
    puts "check utilization: not judged on the routed $def"
} else {
    set figures [open $build_dir/reports/floorplan.txt]
    set cell_area [dict get [read $figures] cell_area_um2]
    close $figures
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set problems {}
    if {abs($measured - 100.0 * $utilization) > 0.5} {
        lappend problems [format "utilization %.2f%%, target %.0f%%" $measured [expr {100.0 * $utilization}]]
    }
    verdict utilization $problems [format "%.2f%%" $measured]
}

# Outline. A level with an outline of its own states why requirement 3's does not apply.
if {[info exists outline_reason]} {
    puts "check outline: the level's own ratio and utilization, because $outline_reason"
}
set ratio [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    lappend problems [format "core %s x %s um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
}
if {[info exists die_ratio_limits]} {
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    lassign $die_ratio_limits low high
    if {$die_ratio < $low || $die_ratio > $high} {
        lappend problems [format "die %s x %s um, ratio %.3f outside %s to %s" [um [$die dx]] [um [$die dy]] $die_ratio $low $high]
    }
}
if {[info exists die_area_limit]} {
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    if {$die_area > $die_area_limit} { lappend problems [format "die %.0f um2 over %.0f um2" $die_area $die_area_limit] }
}
verdict aspect $problems [format "core %s x %s um, ratio %.3f, die %s x %s um" [um [$core dx]] [um [$core dy]] $ratio \
    [um [$die dx]] [um [$die dy]]]

# Macro rows, order and orientation
set problems {}
proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    return ""
}
foreach {row orient edge} [list $north_row $north_orient north $south_row $south_orient south] {
    set last_x -1
    foreach pattern $row {
        if {$pattern eq "channel"} continue
        set inst [macro_named $pattern]
        if {$inst eq ""} { lappend problems "no macro $pattern"; continue }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient], not $orient" }
        if {$edge eq "north" && [$box yMax] != [$core yMax]} { lappend problems "[$inst getName] is off the north edge" }
        if {$edge eq "south" && [$box yMin] != [$core yMin]} { lappend problems "[$inst getName] is off the south edge" }
        if {[$box xMin] <= $last_x} { lappend problems "[$inst getName] is out of west-to-east order" }
        set last_x [$box xMin]
    }
}
set upper [macro_named $east_upper]
set lower [macro_named $east_lower]
foreach inst [list $upper $lower] orient [list [lindex $east_orient 0] [lindex $east_orient end]] {
    if {$inst eq ""} { lappend problems "a twiddle table is missing"; continue }
    if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient], not $orient" }
    if {[$core xMax] - [[$inst getBBox] xMax] > 0.48 * $dbu} { lappend problems "[$inst getName] is off the east edge" }
}
# Unturned tables stand clear of the pin edge of the work macro behind them
if {[info exists table_clearance] && $upper ne "" && $lower ne ""} {
    foreach table [list $upper $lower] work [list [macro_named [lindex $north_row end]] [macro_named [lindex $south_row end]]] {
        set box [$table getBBox]
        set edge [$work getBBox]
        set gap [expr {[$table getOrient] eq "R0" ? [$edge yMin] - [$box yMax] : [$box yMin] - [$edge yMax]}]
        if {$gap < ($table_clearance - 0.5) * $dbu} {
            lappend problems [format "%s stands %.1f um from the pin edge of %s, planned %.1f" [$table getName] \
                [expr {double($gap) / $dbu}] [$work getName] $table_clearance]
        }
    }
}
if {$upper ne "" && $lower ne "" && [[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
    lappend problems "twiddle 0 is not above twiddle 1"
}
set channel [lsearch $south_row channel]
set channel_west [macro_named [lindex $south_row [expr {$channel - 1}]]]
set channel_east [macro_named [lindex $south_row [expr {$channel + 1}]]]
set channel_um [expr {double([[$channel_east getBBox] xMin] - [[$channel_west getBBox] xMax]) / $dbu}]
if {abs($channel_um - $channel_width) > 0.5} { lappend problems [format "channel %.1f um, planned %.1f" $channel_um $channel_width] }
verdict macros $problems [format "channel %.1f um" $channel_um]

# Keep-outs: no cell inside a halo, soft blockages in the gaps and at the channel mouth
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            lappend problems "[$inst getName] lies in a macro halo"
            break
        }
    }
}
set soft 0
set mouth 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    incr soft
    set box [$blockage getBBox]
    if {[$box xMin] >= [[$channel_west getBBox] xMax] && [$box xMax] <= [[$channel_east getBBox] xMin]} { incr mouth }
}
set gaps [expr {[llength $north_row] - 1 + [llength $south_row] - 3}]
if {$soft < $gaps + 1} { lappend problems "$soft soft blockages, expected [expr {$gaps + 1}]" }
if {$mouth == 0} { lappend problems "no soft blockage at the channel mouth" }
verdict keep-outs $problems "$soft soft blockages"

# Placement regions: the port bands and the macros' pin bands must not overlap, or their cells
# have no place to go (the fault of run 02 at the west end). The routed DEF keeps no regions.
if {!$routed} {
    set problems {}
    set regions [$block getRegions]
    foreach region $regions {
        foreach box [$region getBoundaries] { lappend boxes [list [$region getName] $box] }
    }
    if {[llength $regions] == 0} { lappend problems "no placement regions in $def" }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] name_a a
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $j] name_b b
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "$name_a overlaps $name_b"
            }
        }
    }
    verdict bands $problems "[llength $regions] regions"
}

# Pin sides and layers
set problems {}
set checked 0
foreach {patterns side layers} [list $west_pins west $west_layers $east_pins east $east_layers $south_pins south $south_layers] {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} { lappend problems "no port matches $patterns" }
    foreach port $ports {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        incr checked
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend problems "$name on $layer" }
                switch $side {
                    west { set ok [expr {[$box xMin] == [$die xMin]}] }
                    east { set ok [expr {[$box xMax] == [$die xMax]}] }
                    south { set ok [expr {[$box yMin] == [$die yMin]}] }
                }
                if {!$ok} { lappend problems "$name is not on the $side edge" }
            }
        }
    }
}
verdict pins $problems "$checked ports"

# Routing layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set problems {}
if {$route_layer_max ne "Metal5"} { lappend problems "signal layers end on $route_layer_max" }
set top_level [[[[ord::get_db] getTech] findLayer $route_layer_max] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_level + 1 : $top_level}]
            if {[$layer getRoutingLevel] > $limit} { lappend problems "[$bterm getName] on [$layer getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { lappend problems "[$net getName] on TopMetal2" }
        }
    }
}
verdict layers $problems

# Macro supplies: every Metal4 supply shape of every macro, the short VDD! stubs at the pin edge
# among them, lies under a via of its own net
set bucket [expr {50 * $dbu}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            for {set key [expr {[$box xMin] / $bucket}]} {$key <= [$box xMax] / $bucket} {incr key} {
                lappend vias($net,$key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set problems {}
set shapes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} continue
            incr shapes
            set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
            set covered 0
            for {set key [expr {$x0 / $bucket}]} {$key <= $x1 / $bucket && !$covered} {incr key} {
                if {![info exists vias($net,$key)]} continue
                foreach via $vias($net,$key) {
                    lassign $via vx0 vy0 vx1 vy1
                    if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} { set covered 1; break }
                }
            }
            if {!$covered} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] shape at ([um $x0] [um $y0]) has no via"
            }
        }
    }
}
verdict "macro supplies" $problems "$shapes shapes"

# Scan chains: count, one clock domain each, no end on a synchronizer's first stage
proc clock_root {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input {CLK A} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set root [clock_root [$pin getNet]]; break }
            }
        }
    }
    set clock_of($net) $root
    return $root
}
# Sinks of a net that see its value, looking through the buffers and inverter pairs that repair adds
proc sinks_through_buffers {net {inverted 0} {depth 0}} {
    set found {}
    if {$depth > 8} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend found {*}[sinks_through_buffers $output $inverted [expr {$depth + 1}]] }
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[sinks_through_buffers $output [expr {!$inverted}] [expr {$depth + 1}]] }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    return $found
}
proc drives_port {net bterm {inverted 0}} {
    if {!$inverted && $net eq [$bterm getNet]} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [drives_port $output $bterm $inverted]} { return 1 }
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [drives_port $output $bterm [expr {!$inverted}]]} { return 1 }
        }
    }
    return 0
}
set problems {}
set scan_masters [dict values $scan_map]
set scan_enable [[$block findBTerm scan_en] getNet]

# Repair after the clock tree may resize the scan-out gates
set scan_out_gates [list $scan_out_gate]
if {$routed} {
    set family [regsub {_[0-9]+$} $scan_out_gate {_*}]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $family [$master getName]]} { lappend scan_out_gates [$master getName] }
        }
    }
}
set in_chain 0
set domains {}
for {set index 0} {$index < $scan_chains_clk + $scan_chains_pclk} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {$net ne "NULL" && [llength $chain] <= 100000} {
        set next ""
        set gate_outputs {}
        foreach iterm [sinks_through_buffers $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [[$inst getMaster] getName] in $scan_masters} { set next $inst }
            if {$pin eq "A" && [[$inst getMaster] getName] in $scan_out_gates} { lappend gate_outputs [[$inst findITerm X] getNet] }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    # The chain's last flop may also drive functional gates of the scan-out gate's type
    set reaches 0
    foreach gate_output $gate_outputs {
        if {$gate_output ne "NULL" && [drives_port $gate_output $out]} { set reaches 1 }
    }
    if {![llength $chain] || !$reaches} {
        lappend problems "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
        continue
    }
    set roots [lsort -unique [lmap inst $chain { clock_root [[$inst findITerm CLK] getNet] }]]
    if {[llength $roots] != 1} { lappend problems "chain $index mixes clocks $roots" }
    lappend domains [lindex $roots 0]
    if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
        lappend problems "chain $index ends on [[lindex $chain end] getName]"
    }
    incr in_chain [llength $chain]
}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr flops }
    if {[[$inst getMaster] getName] in [dict keys $scan_map]} { lappend problems "[$inst getName] was not swapped" }
}
if {$in_chain != $flops} { lappend problems "$in_chain of $flops scan flops in chains" }
set clk_chains [llength [lsearch -all $domains clk]]
set pclk_chains [llength [lsearch -all $domains pclk]]
if {$clk_chains != $scan_chains_clk || $pclk_chains != $scan_chains_pclk} {
    lappend problems "$clk_chains chains on clk and $pclk_chains on pclk"
}
verdict scan $problems "$clk_chains on clk, $pclk_chains on pclk, $in_chain flops"

if {$failures} {
    puts "FAIL: $failures floorplan checks on $def"
    exit 1
}
puts "PASS: floorplan checks on $def"
