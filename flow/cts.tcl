# Clock tree: registers balanced, SRAM clock pins on an early branch of their own gate
source flow/backend_settings.tcl
load_scenes detail_place
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets of the tree below a net, through buffers and inverters, not through clock gates
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
        set below [output_net [$iterm getInst]]
        if {$below ne "NULL"} { lappend found {*}[tree_nets $below] }
    }
    return $found
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} { lappend sinks $iterm }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Port buffers
# Every switching port gets a buffer of its own between it and the logic. This is done here by
# odb, because buffer_ports leaves out the scan ports, which are constant in the functional mode.
# They are set dont_touch, because a later repair took out those on paths with slack.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength [lmap iterm $iterms { expr {[is_buffer [$iterm getInst]] ? [continue] : 1} }]] == 0} continue
    } elseif {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        # The logic's net keeps no port name, or a netlist written from the DEF joins it to the port.
        $bterm disconnect
        $net rename port_logic_$name
        $inner rename [$bterm getName]
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"
detailed_placement

# SRAM clock pins off the tree while it is built
# Every macro clock pin, the BIST ones included, is recorded with the clock gate that drives it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set gate [[driver_of [$iterm getNet]] getInst]
        set pins [expr {[dict exists $sram_clocks [$inst getName]] ? [dict get $sram_clocks [$inst getName] pins] : {}}]
        dict set sram_clocks [$inst getName] gate [$gate getName]
        dict set sram_clocks [$inst getName] pins [linsert $pins end [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "sram clock pins: [dict size $sram_clocks] macros taken off the tree"

# Delay behind the macro gates
# The registers of a gate that clocks macros hang behind a delay cell, and the macros are later
# fed from ahead of it. The cell is sized again once the tree and the macro branches are built.
set delay_master [[ord::get_db] findMaster $sram_gate_delay_cell]
set delay_cells {}
foreach gate [lsort -unique [lmap {name entry} $sram_clocks { dict get $entry gate }]] {
    set gate_inst [$block findInst $gate]
    set gate_net [[$gate_inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gate_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net $gate_net
    for {set stage 0} {$stage < $sram_gate_delay_stages} {incr stage} {
        set cell [odb::dbInst_create $block $delay_master ${gate}_delay$stage]
        set next [odb::dbNet_create $block ${gate}_delayed$stage]
        $next setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        $cell setLocation {*}[$gate_inst getLocation]
        $cell setPlacementStatus PLACED
        lappend delay_cells [$cell getName]
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
set_dont_touch $delay_cells
detailed_placement

# Register tree
# Leaves carry six sinks, two under the kit's fanout limit of 8, so that every leaf can take
# the flops of a later ECO (the derivative, write-back and control leaves among them).
clock_tree_synthesis -sink_clustering_size $leaf_size -buf_list $tree_buffers -root_buf $tree_root_buffer \
    {*}[expr {[info exists ::env(LAYOUT_TREE_OPTIONS)] ? $::env(LAYOUT_TREE_OPTIONS) : ""}]

set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement

# Macro gates at the root
# The tree builder hangs the macro gates from a chain of buffers above the rest of the tree, which
# leaves the macro branches no time. Their clock comes from the root buffer instead, and the chain
# stays in front of the other registers.
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { set root_net [output_net [$iterm getInst]] }
}
set macro_gates [lsort -unique [lmap {name entry} $sram_clocks { dict get $entry gate }]]
foreach gate $macro_gates {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
}
estimate_parasitics -placement

# Tree cells that the move left without loads, where a level's back-end settings ask for it
# (remove_loadless_tree_cells). A cell goes when its output net reaches no pin and no port,
# and the cells above it are looked at again.
proc loadless_tree_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_cell $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getBTerms]] == 0 &&
            [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]] == 0} {
            lappend found $inst
        }
    }
    return $found
}
if {[info exists remove_loadless_tree_cells] && $remove_loadless_tree_cells} {
    set removed {}
    while {[llength [set loadless [loadless_tree_cells]]]} {
        foreach inst $loadless {
            set net [output_net $inst]
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    puts "loadless tree cells removed: [llength $removed] [join $removed {, }]"
    estimate_parasitics -placement
}

# A derivative's own balancing of clock-gate subtrees, where its back-end settings define one
if {[llength [info procs balance_gate_subtrees]]} {
    balance_gate_subtrees
    estimate_parasitics -placement
}

# SRAM branches
# Each gate that clocks macros gets a second output ahead of its delay chain, a head buffer beside
# the gate. Every macro has its own driver beside the head, repeaters along the street and one
# buffer at its clock pins. With a driver of its own, no branch's delay depends on the wires of
# the others.
proc pin_centre {inst pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[$inst findITerm $pin] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Point at a distance along the path that runs parallel to the pin edge first and then straight
# into the pins, so that it stays in the street.
proc path_point {macro x0 y0 x1 y1 distance} {
    set box [$macro getBBox]
    set across_x [expr {min(abs($x1 - [$box xMin]), abs($x1 - [$box xMax]))}]
    set across_y [expr {min(abs($y1 - [$box yMin]), abs($y1 - [$box yMax]))}]
    if {$across_x < $across_y} {
        set along [expr {abs($y1 - $y0)}]
        if {$distance <= $along} { return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]] }
        return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $along)}] $y1]
    }
    set along [expr {abs($x1 - $x0)}]
    if {$distance <= $along} { return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0] }
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $along)}]]
}

set dbu [$block getDbUnitsPerMicron]
set repeat [expr {round($sram_clock_repeater_distance * $dbu)}]
set repeater_master [[ord::get_db] findMaster $sram_clock_repeater]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set head_master [[ord::get_db] findMaster $tree_root_buffer]
set heads {}
dict for {name entry} $sram_clocks {
    set gate [dict get $entry gate]
    if {![dict exists $heads $gate]} {
        set gate_inst [$block findInst $gate]
        set head [odb::dbInst_create $block $head_master sram_clock_head[dict size $heads]]
        set branch [odb::dbNet_create $block sram_clock_branch[dict size $heads]]
        $branch setSigType CLOCK
        [$head findITerm A] connect [[$gate_inst findITerm GCLK] getNet]
        [$head findITerm X] connect $branch
        place_cell $head {*}[$gate_inst getLocation]
        dict set heads $gate $head
    }
    set head [dict get $heads $gate]
    set macro [$block findInst $name]
    set pins [dict get $entry pins]
    lassign [$head getLocation] x0 y0
    lassign [pin_centre $macro $pins] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, ($length + $repeat - 1) / $repeat)}]
    set net [output_net $head]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block $repeater_master ${name}_clock_repeater$stage]
        set next [odb::dbNet_create $block ${name}_clock$stage]
        $next setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        place_cell $cell {*}[path_point $macro $x0 $y0 $x1 $y1 [expr {$length * $stage / $stages}]]
        set net $next
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set pin_net [odb::dbNet_create $block ${name}_clock]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    place_cell $buffer $x1 $y1
    foreach pin $pins { [$macro findITerm $pin] connect $pin_net }
    dict set sram_clocks $name driver [$block findInst ${name}_clock_repeater0]
    puts [format "sram branch %-40s %6.0f um, %d repeaters" $name [expr {double($length) / $dbu}] $stages]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Clock arrivals at the slow corner
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc late {pins} {
    mean [lmap pin $pins { get_property $pin arrival_max_rise }]
}

set group_pins {}
set grouped {}
foreach gate $macro_gates {
    set delayed [$block findNet ${gate}_delayed[expr {$sram_gate_delay_stages - 1}]]
    set pins {}
    foreach net [tree_nets $delayed] {
        foreach sink [sinks_of $net] {
            set pin [get_pins [iterm_name $sink]]
            lappend pins $pin
            dict set grouped [get_full_name $pin] 1
        }
    }
    dict set group_pins $gate $pins
}
set macro_pins {}
set macro_clock_pins {}
dict for {name entry} $sram_clocks {
    dict set macro_pins $name [get_pins $name/[lindex [dict get $entry pins] 0]]
    foreach pin [dict get $entry pins] { dict set macro_clock_pins [get_full_name [get_pins $name/$pin]] 1 }
}
set register_pins {}
set other_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[dict exists $macro_clock_pins [get_full_name $pin]]} continue
    lappend register_pins $pin
    if {![dict exists $grouped [get_full_name $pin]]} { lappend other_pins $pin }
}

proc report_groups {tag} {
    puts [format "%s: registers %.3f ns, others %.3f ns" $tag [late $::register_pins] [late $::other_pins]]
    foreach gate $::macro_gates {
        puts [format "%s: registers behind %s %.3f ns" $tag $gate [late [dict get $::group_pins $gate]]]
    }
}

proc latest_macro {} {
    tcl::mathfunc::max {*}[lmap {name pin} $::macro_pins { late [list $pin] }]
}
report_groups "before balancing"

# Balancing delays
# A delay point is a chain of cells in front of some loads. Each cell takes the candidate that
# leaves the measured arrival closest below its target, or closest above it where every candidate
# overshoots, and cells are added while the arrival is short by more than the tolerance.
set balance_masters [lmap cell $sram_balance_cells { [ord::get_db] findMaster $cell }]
set delay_points {}

proc closest_master {cell target measure} {
    set best ""
    foreach master $::balance_masters {
        $cell swapMaster $master
        estimate_parasitics -placement
        set error [expr {$target - [{*}$measure]}]
        set short [expr {$error >= -$::sram_clock_tolerance}]
        if {$best eq "" || ($short && !$best_short) || ($short == $best_short &&
                ($short ? $error < $best_error : abs($error) < abs($best_error)))} {
            set best $master
            set best_error $error
            set best_short $short
        }
    }
    $cell swapMaster $best
    estimate_parasitics -placement
}

proc add_point {name loads cells measure} {
    dict set ::delay_points $name [dict create loads $loads cells $cells measure $measure]
}

proc settle {name target} {
    set block [ord::get_db_block]
    set point [dict get $::delay_points $name]
    set measure [dict get $point measure]
    set loads [dict get $point loads]
    set cells [dict get $point cells]
    foreach cell $cells { closest_master [$block findInst $cell] $target $measure }
    set error [expr {$target - [{*}$measure]}]
    while {$error > $::sram_clock_tolerance} {
        set above [[lindex $loads 0] getNet]
        set cell [odb::dbInst_create $block [lindex $::balance_masters 0] ${name}_delay[llength $cells]]
        set below [odb::dbNet_create $block ${name}_delayed[llength $cells]]
        $below setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $below
        }
        [$cell findITerm A] connect $above
        [$cell findITerm X] connect $below
        place_cell $cell {*}[[[lindex $loads 0] getInst] getLocation]
        closest_master $cell $target $measure
        set left [expr {$target - [{*}$measure]}]
        if {abs($left) >= $error} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $above
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $below
            estimate_parasitics -placement
            break
        }
        lappend cells [$cell getName]
        set loads [list [$cell findITerm A]]
        set error $left
    }
    dict set ::delay_points $name [dict create loads $loads cells $cells measure $measure]
    puts [format "balance %-40s %s, %.3f ns short" $name \
        [join [lmap cell $cells { [[$block findInst $cell] getMaster] getName }] " "] $error]
}

# Delay points: the other registers behind the root, the registers of each macro gate behind its
# delay chain, and each macro between the head and its driver, in the street by the gate.
add_point tree [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $macro_gates ? $iterm : [continue]}
}] {} [list late $other_pins]
unset_dont_touch $delay_cells
foreach gate $macro_gates {
    set last [$block findNet ${gate}_delayed[expr {$sram_gate_delay_stages - 1}]]
    add_point $gate [lmap iterm [$last getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
        [lmap stage [lsearch -all $delay_cells ${gate}_delay*] { lindex $delay_cells $stage }] \
        [list late [dict get $group_pins $gate]]
}
dict for {name entry} $sram_clocks {
    add_point $name [list [[dict get $entry driver] findITerm A]] {} \
        [list late [list [dict get $macro_pins $name]]]
}

# Registers one advance behind the latest macro
# The farthest macro sets the target. A delay in one branch changes the load on the nets above it,
# so the points are settled twice.
for {set pass 0} {$pass < 2} {incr pass} {
    settle tree [expr {[latest_macro] + $sram_clock_advance}]
    set macro_target [latest_macro]
    puts [format "balance targets: macros %.3f ns, registers %.3f ns" $macro_target \
        [expr {$macro_target + $sram_clock_advance}]]
    foreach gate $macro_gates { settle $gate [expr {$macro_target + $sram_clock_advance}] }
    foreach name [dict keys $sram_clocks] { settle $name $macro_target }
}
set balance_cells [concat {*}[lmap {name point} $delay_points { dict get $point cells }]]
set_dont_touch $balance_cells
detailed_placement
reread_constraints
estimate_parasitics -placement
report_groups "after balancing"

# Advance of each macro over the mean register latency
set register_latency [late $register_pins]
puts [format "register latency at the slow corner: mean %.3f ns over %d clk registers" $register_latency \
    [llength $register_pins]]
set report [open $build_dir/reports/sram_advance.txt w]
set outside {}
dict for {name entry} $sram_clocks {
    set macro [$block findInst $name]
    foreach pin [dict get $entry pins] {
        if {[[$macro findITerm $pin] getNet] ne [[$macro findITerm [lindex [dict get $entry pins] 0]] getNet]} {
            error "$name/$pin is not on the branch of its macro"
        }
    }
    set advance [expr {$register_latency - [late [list [dict get $macro_pins $name]]]}]
    set line [format "%-40s %-24s %5.3f ns" $name [join [dict get $entry pins] ,] $advance]
    puts "sram advance $line"
    puts $report $line
    if {abs($advance - $sram_clock_advance) > $sram_clock_window} { lappend outside $name }
}
close $report
if {[llength $outside]} {
    error "SRAM clock advance more than $sram_clock_window ns off $sram_clock_advance ns: $outside"
}

# Leaf loads and the room left for ECO flops
set clock_nets [tree_nets [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
        lappend clock_nets {*}[tree_nets [[$inst findITerm GCLK] getNet]]
    }
}
set gated_nets {}
foreach gate $gated_leaf_gates {
    lappend gated_nets {*}[tree_nets [[[$block findInst $gate] findITerm GCLK] getNet]]
}
set worst 0
set gated_worst 0
set control_room 0
set control_leaves {}
foreach net [lsort -unique $clock_nets] {
    set sinks [sinks_of $net]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    set worst [expr {max($worst, $loads)}]
    if {$net in $gated_nets} {
        set gated_worst [expr {max($gated_worst, [llength $sinks])}]
    }
    foreach sink $sinks {
        if {[string match $control_flops [[$sink getInst] getName]] && $net ni $control_leaves} {
            lappend control_leaves $net
            incr control_room [expr {8 - $loads}]
        }
    }
}
puts "clock tree: largest fanout $worst, at most $gated_worst sinks on the derivative and write-back leaves,\
    control leaves [llength $control_leaves] with room for $control_room flops"
if {$worst > 8 || $gated_worst > $gated_leaf_size || $control_room < $control_spare} {
    error "clock leaves break the fanout limit or leave too little room for ECO flops"
}

report_clock_latency -clock clk
report_clock_skew
timing_summary cts
save_stage cts
