# Balancing of the derivative's new clock gates against the registers that feed them

set balance_gates {
    u_control.u_register_gate.u_gate
    u_eq_in.u_entry0_gate.u_gate
    u_eq_in.u_entry1_gate.u_gate
    u_eq_in.u_entry2_gate.u_gate
    u_eq_in.u_transfer_gate.u_gate
    u_mbist.u_buffer_march.u_march_gate.u_gate
    u_mbist.u_state_gate.u_gate
    u_mbist.u_twiddle_march.u_march_gate.u_gate
    u_mbist.u_work_march.u_march_gate.u_gate
    u_registers.u_access_gate.u_gate
    u_sequencer.u_arrival_gate.u_gate
    u_sequencer.u_drain_gate.u_gate
    u_sequencer.u_idle_gate.u_gate
    u_sequencer.u_iteration_gate.u_gate
    u_sequencer.u_state_gate.u_gate
    u_sequencer.u_status_gate.u_gate
}

# Limits, in ns at the slow corner and in loads
set balance_tolerance 0.03
set balance_delay_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_delay_limit 3
set balance_fanout 8

proc balance_is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]}
}

proc balance_is_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc balance_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

# Register clock pins below a net, through tree cells and, where asked, through clock gates
proc balance_sinks {net through_gates} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[balance_is_tree_cell $inst]} {
            set below [balance_output $inst]
            if {$below ne "NULL"} { lappend sinks {*}[balance_sinks $below $through_gates] }
        } elseif {[balance_is_gate $inst]} {
            if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks {*}[balance_sinks [[$inst findITerm GCLK] getNet] 1]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc balance_mean {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

# Balancing groups
# The SRAM balancing that follows this step moves each group by one delay in front of it: the
# registers of each macro gate, the other clk registers, and pclk. An arrival is therefore kept as
# its offset from the mean of its group, which that balancing leaves in place.
proc balance_groups {} {
    set block [ord::get_db_block]
    set ::balance_group {}
    set ::balance_group_pins {}
    foreach gate $::macro_gates {
        set net [[[$block findInst $gate] findITerm GCLK] getNet]
        foreach pin [balance_sinks $net 1] {
            dict set ::balance_group $pin $gate
            dict lappend ::balance_group_pins $gate $pin
        }
    }
    foreach clock {clk pclk} {
        foreach pin [balance_sinks [[$block findBTerm $clock] getNet] 1] {
            if {[dict exists $::balance_group $pin]} continue
            dict set ::balance_group $pin $clock
            dict lappend ::balance_group_pins $clock $pin
        }
    }
}

proc balance_group_means {} {
    set means {}
    dict for {group pins} $::balance_group_pins { dict set means $group [balance_mean $pins] }
    return $means
}

proc balance_offset {pins means} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set total [expr {$total + $arrival - [dict get $means [dict get $::balance_group $pin]]}]
    }
    expr {$total / [llength $pins]}
}

# Registers that launch into a gate's registers, its own registers and other clocks left out
proc balance_launchers {pins} {
    set block [ord::get_db_block]
    set own {}
    foreach pin $pins { dict set own $pin 1 }
    # The timer gives instance names without the database's escapes, so both are keyed that way.
    set clocks {}
    dict for {pin group} $::balance_group {
        dict set clocks [string map {\\ ""} [regsub {/[^/]*$} $pin ""]] [list $pin [expr {$group eq "pclk" ? "pclk" : "clk"}]]
    }
    set clock [lindex [dict get $clocks [string map {\\ ""} [regsub {/[^/]*$} [lindex $pins 0] ""]]] 1]
    set data {}
    foreach pin $pins {
        set inst [regsub {/[^/]*$} $pin ""]
        if {[[$block findInst $inst] findITerm D] ne "NULL"} { lappend data [get_pins $inst/D] }
    }
    set launchers {}
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        set inst [regsub {/[^/]*$} [get_full_name $start] ""]
        if {![dict exists $clocks $inst]} continue
        lassign [dict get $clocks $inst] pin group
        if {[dict exists $own $pin] || $group ne $clock} continue
        lappend launchers $pin
    }
    lsort -unique $launchers
}

# Error of a gate's registers against their target, positive when they are early
proc balance_measure {entry} {
    estimate_parasitics -placement
    expr {[dict get $entry target] - [balance_offset [dict get $entry pins] [dict get $entry means]]}
}

# Earlier: the clock pin moves up the tree, one driver at a time, to the net that leaves the
# smallest error. A tree buffer left without loads is removed.
proc balance_climb {entry} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst [dict get $entry gate]] findITerm CLK]
    set start [$clock_pin getNet]
    set best $start
    set best_error [balance_measure $entry]
    set net $start
    while {1} {
        set driver [balance_driver $net]
        if {$driver eq "NULL" || ![balance_is_tree_cell [$driver getInst]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL" || [balance_driver $above] eq "NULL"} break
        set net $above
        if {[balance_loads $net] >= $::balance_fanout} continue
        $clock_pin disconnect
        $clock_pin connect $net
        set error [balance_measure $entry]
        if {abs($error) < abs($best_error)} {
            set best $net
            set best_error $error
        }
        if {$error > 0} break
    }
    $clock_pin disconnect
    $clock_pin connect $best
    set removed 0
    set net $start
    while {$net ne $best && [balance_loads $net] == 0} {
        set driver [balance_driver $net]
        if {$driver eq "NULL" || ![balance_is_tree_cell [$driver getInst]]} break
        set cell [$driver getInst]
        set above [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    if {$best ne $start} {
        dict set entry action "moved up to [$best getName]"
        if {$removed} { dict append entry action ", tree buffers removed: $removed" }
    }
    return $entry
}

# Later: delay cells in front of the clock pin, each of the master that leaves the smallest error
proc balance_delay {entry} {
    set block [ord::get_db_block]
    set gate [dict get $entry gate]
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    set masters [lmap cell $::balance_delay_cells { [ord::get_db] findMaster $cell }]
    set error [balance_measure $entry]
    set cells {}
    while {$error > $::balance_tolerance && [llength $cells] < $::balance_delay_limit} {
        set above [$clock_pin getNet]
        set name ${gate}_balance[llength $cells]
        set cell [odb::dbInst_create $block [lindex $masters 0] $name]
        set below [odb::dbNet_create $block ${name}_clock]
        $below setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $below
        [$cell findITerm A] connect $above
        [$cell findITerm X] connect $below
        $cell setLocation {*}[$gate_inst getLocation]
        $cell setPlacementStatus PLACED
        set best ""
        foreach master $masters {
            $cell swapMaster $master
            set left [balance_measure $entry]
            if {$best eq "" || abs($left) < abs($best_error)} {
                set best $master
                set best_error $left
            }
        }
        if {abs($best_error) >= abs($error)} {
            $clock_pin disconnect
            $clock_pin connect $above
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $below
            break
        }
        $cell swapMaster $best
        lappend cells $name
        set error $best_error
    }
    if {[llength $cells]} {
        foreach cell $cells { dict set ::balance_cells $cell 1 }
        set masters [lmap cell $cells { [[$block findInst $cell] getMaster] getName }]
        set action [dict get $entry action]
        dict set entry action [expr {$action eq "none" ? "" : "$action, "}]
        dict append entry action "delayed by [join $masters { }]"
    }
    return $entry
}

proc balance_gate_subtrees {} {
    set block [ord::get_db_block]
    set ::balance_cells {}
    balance_groups
    set means [balance_group_means]
    set entries {}
    foreach gate $::balance_gates {
        set pins [balance_sinks [[[$block findInst $gate] findITerm GCLK] getNet] 0]
        set launchers [balance_launchers $pins]
        if {[llength $launchers] == 0} {
            error "balance: no launching registers found for $gate"
        }
        set target [balance_offset $launchers $means]
        set before [balance_offset $pins $means]
        lappend entries [list [expr {$before - $target}] [dict create gate $gate pins $pins launchers $launchers \
            start $target before $before action none]]
    }

    # Latest first, so that no earlier gate takes the room on a net that a late one needs
    set done {}
    foreach item [lsort -real -decreasing -index 0 $entries] {
        set entry [lindex $item 1]
        set means [balance_group_means]
        dict set entry means $means
        dict set entry target [balance_offset [dict get $entry launchers] $means]
        if {[balance_measure $entry] < -$::balance_tolerance} { set entry [balance_climb $entry] }
        lappend done [balance_delay $entry]
    }

    set cells [dict keys $::balance_cells]
    if {[llength $cells]} { set_dont_touch $cells }
    detailed_placement
    estimate_parasitics -placement
    set means [balance_group_means]
    set report [open $::build_dir/reports/gate_balance.txt w]
    puts $report "# Mean clock arrival of each gate's registers and of the registers that launch into them,"
    puts $report "# as offsets from the mean of their balancing group, slow corner, ns"
    set heading [format "%-44s %4s %9s %7s %7s %7s %7s  %s" gate regs launchers target before target after action]
    puts $report $heading
    puts "gate balance: $heading"
    foreach entry [lsort -command {apply {{a b} { string compare [dict get $a gate] [dict get $b gate] }}} $done] {
        set line [format "%-44s %4d %9d %7.3f %7.3f %7.3f %7.3f  %s" [dict get $entry gate] \
            [llength [dict get $entry pins]] [llength [dict get $entry launchers]] [dict get $entry start] \
            [dict get $entry before] [balance_offset [dict get $entry launchers] $means] \
            [balance_offset [dict get $entry pins] $means] [dict get $entry action]]
        puts "gate balance: $line"
        puts $report $line
    }
    close $report
}
