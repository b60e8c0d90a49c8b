# Clock tree: registers balanced, SRAM clock pins on an early branch of their own gate
source flow/backend_settings.tcl
load_scenes detail_place
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc is_tree_cell {inst} {
    string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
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

proc late_arrival {iterm} {
    get_property [get_pins [iterm_name $iterm]] arrival_max_rise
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
# fed from ahead of it, so that they are clocked about one cell delay before those registers.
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
# The tree builder clocks the macro gates late enough that the delayed registers balance the rest,
# which leaves the macro branches no time. Their clock comes from the root buffer instead, and the
# registers behind them end up 0.2 to 0.3 ns later than the others.
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { set root_net [output_net [$iterm getInst]] }
}
foreach gate [lsort -unique [lmap {name entry} $sram_clocks { dict get $entry gate }]] {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
}
estimate_parasitics -placement

# Register latency at the slow corner
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set latencies [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set register_latency [mean $latencies]
puts [format "register latency at the slow corner: mean %.3f ns over %d clk registers" $register_latency [llength $latencies]]
foreach gate [lsort -unique [lmap {name entry} $sram_clocks { dict get $entry gate }]] {
    set delayed [$block findNet ${gate}_delayed[expr {$sram_gate_delay_stages - 1}]]
    set group {}
    foreach net [tree_nets $delayed] {
        foreach sink [sinks_of $net] { lappend group [late_arrival $sink] }
    }
    puts [format "registers behind %s: mean %.3f ns, %.3f to %.3f" $gate [mean $group] \
        [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
}

# SRAM branches
# Each gate that clocks macros gets a second output branch ahead of its delay chain: a head buffer
# beside the gate, repeaters on the long wires and one buffer at the clock pins of each macro.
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

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set head_master [[ord::get_db] findMaster $tree_root_buffer]
set branches {}
dict for {name entry} $sram_clocks {
    set gate [dict get $entry gate]
    if {![dict exists $branches $gate]} {
        set gate_inst [$block findInst $gate]
        set head [odb::dbInst_create $block $head_master sram_clock_head[dict size $branches]]
        set branch [odb::dbNet_create $block sram_clock_branch[dict size $branches]]
        $branch setSigType CLOCK
        [$head findITerm A] connect [[$gate_inst findITerm GCLK] getNet]
        [$head findITerm X] connect $branch
        place_cell $head {*}[$gate_inst getLocation]
        dict set branches $gate $branch
    }
    set macro [$block findInst $name]
    set pins [dict get $entry pins]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $branches $gate]
    [$buffer findITerm X] connect $net
    foreach pin $pins { [$macro findITerm $pin] connect $net }
    place_cell $buffer {*}[pin_centre $macro $pins]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

set report [open $build_dir/reports/sram_advance.txt w]
dict for {name entry} $sram_clocks {
    set macro [$block findInst $name]
    foreach pin [dict get $entry pins] {
        if {[[$macro findITerm $pin] getNet] ne [[$macro findITerm [lindex [dict get $entry pins] 0]] getNet]} {
            error "$name/$pin is not on the branch of its macro"
        }
    }
    set pin [$macro findITerm [lindex [dict get $entry pins] 0]]
    set line [format "%-40s %-24s %5.3f ns" $name [join [dict get $entry pins] ,] [expr {$register_latency - [late_arrival $pin]}]]
    puts "sram advance $line"
    puts $report $line
}
close $report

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
