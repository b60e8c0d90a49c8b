# Scan stitch: chains by location, seven on clk and one on pclk
source flow/settings.tcl
load_stage global_place

set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set root [clock_root [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of($net) $root
    return $root
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk pclk}} {
        error "[$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $x $y $inst]
}

# Columns of equal count, each walked as a snake in rows
proc order_chains {entries count} {
    set entries [lsort -integer -index 0 $entries]
    set size [expr {int(ceil(double([llength $entries]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lsort -integer -index 1 [lrange $entries [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
        set band [expr {max(1, int(sqrt([llength $column])))}]
        set ordered {}
        for {set start 0} {$start < [llength $column]} {incr start $band} {
            set row [lsort -integer -index 0 [lrange $column $start [expr {$start + $band - 1}]]]
            if {($start / $band) % 2} { set row [lreverse $row] }
            lappend ordered {*}[lmap entry $row { lindex $entry 2 }]
        }
        lappend chains $ordered
    }
    return $chains
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Output ports come tied low from synthesis, so the tie cell goes and the port is driven from the
# last flop through an AND gate with scan_en, which keeps the port quiet in functional mode.
proc drive_port {name net inst index} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block scan_out_gated$index]
    [$gate findITerm X] connect $gated
    $bterm connect $gated
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
}

proc stitch {chain index} {
    # No chain ends on a synchronizer's first stage.
    set last [lindex $chain end]
    if {[string match $::synchronizer_first_stage [$last getName]]} {
        for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
            if {![string match $::synchronizer_first_stage [[lindex $chain $k] getName]]} {
                set moved [lindex $chain $k]
                set chain [lreplace $chain $k $k]
                lappend chain $moved
                break
            }
        }
    }
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    drive_port "scan_out\[$index\]" $net [lindex $chain end] $index
    puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

set index 0
foreach chain [order_chains $flops(clk) $scan_chains_clk] {
    stitch $chain $index
    incr index
}
foreach chain [order_chains $flops(pclk) $scan_chains_pclk] {
    stitch $chain $index
    incr index
}

global_connect
save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
