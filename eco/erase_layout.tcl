# Metal-only ECO on the speed grade: ERASE, weak carriers' CSI sent as zero, ID 0x49434906
source flow/backend_settings.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START_DB)
if {[file normalize [file dirname $start_db]] eq [file normalize $eco_dir]} {
    error "erase: the start database $start_db lies in the output folder $eco_dir"
}
set reports $eco_dir/reports
file mkdir $reports

set ::build_dir [file dirname $start_db]
load_scenes [file rootname [file tail $start_db]]
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Every instance of the start, to compare before the database is written
proc instance_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set start_instances [instance_table]

# Registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$_} $name]
    if {$cut > 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "erase: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "erase: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc q {name} {
    return [pin_net [register $name] Q]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "erase: net [$net getName] has no driver"
}

# The net behind any chain of buffers that repair put on it
proc unbuffered {net} {
    while {[string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
        set net [pin_net [driver $net] A]
    }
    return $net
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master $inst]]} {
        error "erase: [$inst getName] is [master $inst], not $pattern as planned"
    }
}

# The input pin of an instance that a net reaches
proc input_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { lappend found $iterm }
    }
    if {[llength $found] != 1} {
        error "erase: [$net getName] reaches [$inst getName] on [llength $found] pins, not one"
    }
    return [lindex $found 0]
}

# The other input of an AND pair of an AOI cell
proc partner {iterm} {
    set pin [[$iterm getMTerm] getName]
    set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
    if {![dict exists $pairs $pin]} {
        error "erase: [[$iterm getInst] getName]/$pin has no partner"
    }
    return [pin_net [$iterm getInst] [dict get $pairs $pin]]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Loads of a net apart from scan inputs, which stay where they are so the chains do not change
proc functional_loads {net} {
    set list {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} { lappend list $iterm }
    }
    return $list
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spare cells of the start: group, kind and the instance, free until taken
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_(nand2|nor2|inv|mux2|a21oi|o21ai|and2|xor2|flop)_[0-9]+$} [$inst getName] -> group kind]} {
        dict set spares [$inst getName] [list $group $kind $inst]
    }
}
set taken [dict create]

proc take {name role} {
    if {![dict exists $::spares $name]} {
        error "erase: no spare cell $name"
    }
    if {[dict exists $::taken $name]} {
        error "erase: $name is taken twice"
    }
    dict set ::taken $name $role
    # Spares are kept dont_touch until they are used
    set inst [lindex [dict get $::spares $name] 2]
    $inst setDoNotTouch 0
    return $inst
}

# The first free spare of a kind in a group
proc pick {kind group} {
    foreach name [lsort -dictionary [dict keys $::spares]] {
        lassign [dict get $::spares $name] this_group this_kind
        if {$this_group eq $group && $this_kind eq $kind && ![dict exists $::taken $name]} { return $name }
    }
    error "erase: no free spare $kind in $group"
}

# A tie net of the spare's own group, low or high
proc tie_net {inst level} {
    set group [lindex [dict get $::spares [$inst getName]] 0]
    set net [$::block findNet spare_${group}_${level}_0]
    if {$net eq "NULL"} { error "erase: no tie net spare_${group}_${level}_0" }
    return $net
}

# Connections, with every net that gains or loses a pin kept for routing
set changes {}
set touched {}
set new_nets {}

proc hook {iterm net} {
    set old [$iterm getNet]
    set from [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend ::changes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $from -> [$net getName]"
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc output_net {inst name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { hook $iterm $net }
    }
    return $net
}

# A spare gate of a kind from a group, its inputs on the given nets and its output on a new net
proc spare_gate {kind group role pins name} {
    set inst [take [pick $kind $group] $role]
    foreach {pin net} $pins {
        hook [$inst findITerm $pin] $net
    }
    return [list $inst [output_net $inst $name]]
}

# Loads moved from a net to a new driver's output
proc move_loads {iterms net} {
    foreach iterm $iterms {
        hook $iterm $net
    }
}

# The control, read and ID gates come from the register file's group, within 200 um of the
# threshold and answer flops. The compare and zeroing groups are chosen below from the places of
# the CSI loads, which move with every layout.
set hold_group u_registers
set read_group u_registers

# Control: THRESHOLD[7:0], its write enable and data, and the reset of the control registers
for {set bit 0} {$bit < 8} {incr bit} {
    set threshold($bit) [q u_control.threshold_q\[$bit\]]
}

# Each threshold flop loads through inv(a22oi(~write, Q, data, write)). Synthesis made two
# copies of the write term, so the one that most of the eight AOIs share is taken.
set counts [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [register u_control.threshold_q\[$bit\]]
    set inverter [driver [pin_net $flop D]]
    expect_master $inverter sg13g2_inv_*
    set aoi [driver [pin_net $inverter A]]
    expect_master $aoi sg13g2_a22oi_*
    set hold [input_on $aoi $threshold($bit)]
    foreach pin {A1 A2 B1 B2} {
        set net [pin_net $aoi $pin]
        if {$net ne $threshold($bit) && $net ne [partner $hold]} { dict incr counts $net }
    }
}
set write_threshold ""
dict for {net count} $counts {
    if {$count > 1 && ($write_threshold eq "" || $count > [dict get $counts $write_threshold])} {
        set write_threshold $net
    }
}
if {$write_threshold eq ""} {
    error "erase: no write enable common to the threshold flops"
}
set write_data [q u_registers.data_q\[8\]]

# ERASE: the sequencer's first spare flop, on a free-running leaf of clk, with a spare mux to hold it
set erase_flop [take spare_u_sequencer_flop_0 "ERASE register"]
set erase [pin_net $erase_flop Q]
if {![string match clknet_leaf*_clk [[pin_net $erase_flop CLK] getName]]} {
    error "erase: [$erase_flop getName] is not on a leaf of clk"
}

# Its reset is that of the control registers on rst_n alone, from the reset buffer nearest to it
# that has room for one more load.
set control_reset ""
foreach name [dict keys $registers] {
    if {![regexp {^u_control\.(threshold_q|idle_limit_q|enable_q|mode_q|constellation_q|guard_q)} $name]} continue
    set net [pin_net [register $name] RESET_B]
    if {[loads $net] >= 8} continue
    set reach [distance [inst_centre [driver $net]] [inst_centre $erase_flop]]
    if {$control_reset eq "" || $reach < $control_reach} {
        set control_reset $net
        set control_reach $reach
    }
}
if {$control_reset eq ""} {
    error "erase: every reset net of the control registers has eight loads"
}

lassign [spare_gate mux2 $hold_group "ERASE hold" \
    [list A0 $erase A1 $write_data S $write_threshold] erase_next] hold_mux hold_net
hook [$erase_flop findITerm D] $hold_net
hook [$erase_flop findITerm RESET_B] $control_reset

# Read of ERASE as bit 8. The answer flop loads inv(a22oi(next, access, Q, ~access)), and next is
# a21oi(terms, terms, write). One term AND-ed with nand(ERASE, select of THRESHOLD) adds the bit;
# the select is the partner of threshold_q[7] in bit 7's cone.
set answer [register u_control.data_q\[8\]]
set inverter [driver [pin_net $answer D]]
expect_master $inverter sg13g2_inv_*
set aoi [driver [pin_net $inverter A]]
expect_master $aoi sg13g2_a22oi_*
set answer_q [pin_net $answer Q]
set hold_pin [input_on $aoi $answer_q]
set next ""
foreach pin {A1 A2 B1 B2} {
    set net [pin_net $aoi $pin]
    if {$net eq $answer_q || $net eq [partner $hold_pin]} continue
    if {[string match sg13g2_a21oi_* [master [driver $net]]]} { set next [driver $net] }
}
if {$next eq ""} { error "erase: no a21oi in the cone of u_control.data_q\[8\]" }
if {[unbuffered [pin_net $next B1]] ne [q u_registers.write_q]} {
    error "erase: [$next getName] is not gated by the write flag"
}
set select ""
foreach iterm [$threshold(7) getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_a22oi_* [master $inst]]} continue
    set out [pin_net $inst Y]
    foreach load [$out getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_a21oi_* [master [$load getInst]]] && \
                [unbuffered [pin_net [$load getInst] B1]] eq [q u_registers.write_q]} {
            set select [partner $iterm]
        }
    }
}
if {$select eq ""} { error "erase: no select of THRESHOLD in the read cone of bit 7" }
set term_pin [$next findITerm A2]
set term [$term_pin getNet]
lassign [spare_gate nand2 $read_group "ERASE read select" \
    [list A $erase B $select] erase_read_n] read_nand read_n
lassign [spare_gate and2 $read_group "ERASE read term" \
    [list A $term B $read_n] erase_read_term] read_and read_term
hook $term_pin $read_term

# ID 0x49434905 -> 0x49434906. Bit 0's o21ai takes the ID read term through B1 of the a21oi on
# its own B1, which is tied low instead. Bit 1's output inverter gives way to a nand2 of its AOI and
# the inverted ID read, which adds the term.
set flop0 [register u_registers.read_data_q\[0\]]
set oai0 [driver [pin_net $flop0 D]]
expect_master $oai0 sg13g2_o21ai_*
set aoi0 [driver [pin_net $oai0 B1]]
expect_master $aoi0 sg13g2_a21oi_*
set id_inverter [driver [pin_net $aoi0 B1]]
expect_master $id_inverter sg13g2_inv_*
set id_read_n [pin_net $id_inverter A]
set flop1 [register u_registers.read_data_q\[1\]]
set inverter1 [driver [pin_net $flop1 D]]
expect_master $inverter1 sg13g2_inv_*
set aoi1 [driver [pin_net $inverter1 A]]
expect_master $aoi1 sg13g2_a22oi_*
lassign [spare_gate nand2 $read_group "ID bit 1" [list A [pin_net $aoi1 Y] B $id_read_n] id_bit1] id_nand id_net
hook [$flop1 findITerm D] $id_net
hook [$aoi0 findITerm B1] [tie_net $id_nand low]

# CSI of the stage 11 tag, cut where its functional loads begin. A net that runs through one
# buffer from far west is followed to the buffer's output, where the zeroing gate can sit east.
set reach_x 2300.0
for {set bit 0} {$bit < 8} {incr bit} {
    set net [q u_output.stage11_tag\[[expr {$bit + 8}]\]]
    while 1 {
        set users [functional_loads $net]
        lassign [inst_centre [driver $net]] x y
        if {[llength $users] == 1 && $x < $reach_x && [string match sg13g2_buf_* [master [[lindex $users 0] getInst]]]} {
            set net [pin_net [[lindex $users 0] getInst] X]
        } else {
            break
        }
    }
    set csi($bit) $net
    set csi_loads($bit) [functional_loads $net]
    set points [lmap iterm $csi_loads($bit) { pin_centre $iterm }]
    lappend points [inst_centre [driver $net]]
    set csi_point($bit) [mean $points]
    puts "erase: CSI bit $bit cut at [$net getName], [llength $csi_loads($bit)] loads about $csi_point($bit)"
}

# Group plan. The group nearest to the CSI loads zeroes all eight bits behind two kill gates of
# four bits each, the bits farthest from it on its and2 and mux2 cells. The compare takes two bits a group through
# four other groups, in the order that gives the shortest worst path: from the farther of a
# group's threshold flops and CSI bits, through the later groups, to the zeroing group.
set centres [dict create]
dict for {name entry} $spares {
    lassign $entry group kind inst
    dict lappend centres $group [inst_centre $inst]
}
dict for {group points} $centres { dict set centres $group [mean $points] }
set threshold_point [mean [lmap bit {0 1 2 3 4 5 6 7} { inst_centre [register u_control.threshold_q\[$bit\]] }]]
set csi_centre [mean [lmap bit {0 1 2 3 4 5 6 7} { set csi_point($bit) }]]

set zero_group ""
dict for {group centre} $centres {
    if {$group eq $hold_group} continue
    set reach [distance $centre $csi_centre]
    if {$zero_group eq "" || $reach < $zero_reach} {
        set zero_group $group
        set zero_reach $reach
    }
}
set candidates [lmap group [lsort [dict keys $centres]] {
    expr {$group in [list $hold_group $zero_group] ? [continue] : $group}
}]

proc plan_cost {plan} {
    set worst 0.0
    set after 0.0
    set next [dict get $::centres $::zero_group]
    for {set k 3} {$k >= 0} {incr k -1} {
        set centre [dict get $::centres [lindex $plan $k]]
        set after [expr {$after + [distance $centre $next]}]
        set start [tcl::mathfunc::max [distance $::threshold_point $centre] \
            [distance $::csi_point([expr {2 * $k}]) $centre] [distance $::csi_point([expr {2 * $k + 1}]) $centre]]
        set worst [tcl::mathfunc::max $worst [expr {$start + $after}]]
        set next $centre
    }
    return $worst
}
set compare_groups ""
foreach first $candidates {
    foreach second $candidates {
        if {$second eq $first} continue
        foreach third $candidates {
            if {$third in [list $first $second]} continue
            foreach fourth $candidates {
                if {$fourth in [list $first $second $third]} continue
                set cost [plan_cost [list $first $second $third $fourth]]
                if {$compare_groups eq "" || $cost < $compare_cost} {
                    set compare_groups [list $first $second $third $fourth]
                    set compare_cost $cost
                }
            }
        }
    }
}
set order [lsort -real -decreasing -index 1 [lmap bit {0 1 2 3 4 5 6 7} {
    list $bit [distance $csi_point($bit) [dict get $centres $zero_group]]
}]]
set zeroing {}
set bits {}
foreach entry $order kind {and2 and2 mux2 mux2 nand2 nand2 a21oi a21oi} {
    lappend bits [lindex $entry 0] $zero_group $kind
    if {[llength $bits] == 12} {
        lappend zeroing $zero_group $bits
        set bits {}
    }
}
puts [format "erase: compare through %s (worst path %.0f um), zeroing in %s" \
    [join $compare_groups {, }] $compare_cost $zero_group]

# Compare CSI < THRESHOLD from the LSB, where the bits differ THRESHOLD decides, two bits a
# group on a path from the threshold flops toward the zeroing group
# Bit 0 needs no select: below is THRESHOLD[0] AND NOT CSI[0], one gate after the threshold flop.
set group [lindex $compare_groups 0]
lassign [spare_gate inv $group "compare, CSI bit 0 inverted" [list A $csi(0)] erase_csi_inverted_0] inverter csi_n
lassign [spare_gate and2 $group "compare, CSI < THRESHOLD to bit 0" [list A $threshold(0) B $csi_n] erase_below_0] \
    gate lower
for {set bit 1} {$bit < 8} {incr bit} {
    set group [lindex $compare_groups [expr {$bit / 2}]]
    lassign [spare_gate xor2 $group "compare, bits $bit differ" \
        [list A $csi($bit) B $threshold($bit)] erase_differ_$bit] xor differ
    set inst [take [pick mux2 $group] "compare, CSI < THRESHOLD to bit $bit"]
    foreach {pin net} [list A0 $lower A1 $threshold($bit) S $differ] {
        hook [$inst findITerm $pin] $net
    }
    set lower [output_net $inst erase_below_$bit]
}

# Zeroing of each bit: and2, mux2 with a low input, or nand2 or a21oi and an inverter. Each kill
# gate, nand(ERASE, below), drives four bits.
set kill_index 0
foreach {kill_group bits} $zeroing {
    lassign [spare_gate nand2 $kill_group "kill, $kill_group side" [list A $erase B $lower] \
        erase_keep_${kill_group}_[incr kill_index]] kill keep
    foreach {bit group kind} $bits {
        if {$kind eq "and2"} {
            lassign [spare_gate and2 $group "zeroing, CSI bit $bit" [list A $csi($bit) B $keep] erase_csi_$bit] gate out
        } elseif {$kind eq "mux2"} {
            set gate [take [pick mux2 $group] "zeroing, CSI bit $bit"]
            foreach {pin net} [list A0 [tie_net $gate low] A1 $csi($bit) S $keep] {
                hook [$gate findITerm $pin] $net
            }
            set out [output_net $gate erase_csi_$bit]
        } elseif {$kind eq "a21oi"} {
            set gate [take [pick a21oi $group] "zeroing, CSI bit $bit, inverted"]
            foreach {pin net} [list A1 $csi($bit) A2 $keep B1 [tie_net $gate low]] {
                hook [$gate findITerm $pin] $net
            }
            set inverted [output_net $gate erase_csi_n_$bit]
            lassign [spare_gate inv $group "zeroing, CSI bit $bit" [list A $inverted] erase_csi_$bit] gate out
        } else {
            lassign [spare_gate nand2 $group "zeroing, CSI bit $bit, inverted" [list A $csi($bit) B $keep] \
                erase_csi_n_$bit] gate inverted
            lassign [spare_gate inv $group "zeroing, CSI bit $bit" [list A $inverted] erase_csi_$bit] gate out
        }
        move_loads $csi_loads($bit) $out
    }
}

# Routing: the wires of every net that gained or lost a pin are removed and routed again
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/erase_drc.rpt -verbose 1

# Antennas are repaired with metal bridges only, since a diode would be a new cell
set antenna_violations [check_antennas -report_file $reports/erase_antennas.rpt]
set antenna_repaired 0
if {$antenna_violations > 0} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route -output_drc $reports/erase_drc.rpt -verbose 1
    set antenna_repaired $antenna_violations
    set antenna_violations [check_antennas -report_file $reports/erase_antennas.rpt]
    if {$antenna_violations > 0} {
        error "erase: $antenna_violations antenna violations remain after rerouting with bridges"
    }
}

set drc_markers 0
if {[file exists $reports/erase_drc.rpt]} {
    set stream [open $reports/erase_drc.rpt]
    foreach line [split [read $stream] \n] {
        if {[string match "*violation type*" $line]} { incr drc_markers }
    }
    close $stream
}
if {$drc_markers > 0} {
    error "erase: the router left $drc_markers violations, see $reports/erase_drc.rpt"
}

# The instances must be those of the start, each in its place with its master
set final_instances [instance_table]
set differences {}
dict for {name entry} $start_instances {
    if {![dict exists $final_instances $name]} {
        lappend differences "removed $name"
    } elseif {[dict get $final_instances $name] ne $entry} {
        lappend differences "changed $name: $entry -> [dict get $final_instances $name]"
    }
}
dict for {name entry} $final_instances {
    if {![dict exists $start_instances $name]} { lappend differences "added $name ($entry)" }
}
if {[llength $differences] > 0} {
    puts [join [lrange $differences 0 19] \n]
    error "erase: [llength $differences] instances differ from the start database"
}

foreach net $touched {
    if {[loads $net] > 8} {
        error "erase: [$net getName] drives [loads $net] inputs, over the fanout limit of 8"
    }
}

# Record: connections, spare cells by group with their use and routed output length, nets
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    expr {[$wire getLength] / double($::dbu)}
}

set report [open $reports/erase_changes.txt w]
puts $report "start $start_db"
puts $report "instances [dict size $final_instances] unchanged"
puts $report "antenna_repaired $antenna_repaired"
puts $report "rename [$erase_flop getName] u_control.erase_q"
foreach line $changes { puts $report "pin $line" }
dict for {name entry} $spares {
    lassign $entry group kind inst
    lassign [inst_centre $inst] x y
    if {[dict exists $taken $name]} {
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        }
        puts $report [format "spare %s %s %s %.1f %.1f used {%s} %s %.1f" $group $kind $name $x $y \
            [dict get $taken $name] [$out getName] [wire_length $out]]
    } else {
        puts $report [format "spare %s %s %s %.1f %.1f free" $group $kind $name $x $y]
    }
}
foreach net $touched {
    puts $report [format "net %s %.1f" [$net getName] [wire_length $net]]
}
close $report
puts "erase: [llength $changes] pins connected on [llength $touched] nets, [dict size $taken] spare cells used, instances unchanged"
write_db $eco_dir/eco.odb
