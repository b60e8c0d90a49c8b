# Functional ECO on the routed base database: CSI threshold
source flow/backend_settings.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
load_scenes final
set_dont_use $dont_use_cells
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Registers by their RTL name, without the synthesis suffix. The database
# keeps the brackets of a name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$_} $name]
    if {$cut > 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc q {name} {
    return [pin_net [register $name] Q]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# New cells are placed at a reference cell and legalized later.
set added {}
set count 0

proc gate {master pins near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_[incr ::count]]
    lappend ::added $inst
    set output [odb::dbNet_create $::block eco_net_$::count]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# D pin of a changed register: the old function goes into the new gate.
proc old_d {name} {
    set iterm [[register $name] findITerm D]
    set net [$iterm getNet]
    $iterm disconnect
    return $net
}

proc set_d {name net} {
    [[register $name] findITerm D] connect $net
}

# a < b, unsigned, from the LSB: where the bits differ, b decides.
proc less {a b near} {
    set lower [gate sg13g2_nor2b_1 [list A [lindex $a 0] B_N [lindex $b 0]] $near]
    for {set i 1} {$i < [llength $a]} {incr i} {
        set differ [gate sg13g2_xor2_1 [list A [lindex $a $i] B [lindex $b $i]] $near]
        set lower [gate sg13g2_mux2_1 [list A0 $lower A1 [lindex $b $i] S $differ] $near]
    }
    return $lower
}

# New flop on the least loaded clock leaf of its neighbours, placed in the
# scan chain just ahead of that neighbour
set scan_inserted {}

proc least_loaded {flops pin} {
    set best ""
    foreach flop $flops {
        set net [pin_net $flop $pin]
        if {$pin eq "CLK" && ![string match clknet_leaf* [$net getName]]} continue
        if {$best eq "" || [loads $net] < [loads [pin_net $best $pin]]} {
            set best $flop
        }
    }
    return $best
}

proc flop {name suffix d neighbours} {
    set flops [lmap n $neighbours { register $n }]
    set leaf_flop [least_loaded $flops CLK]
    set clock [pin_net $leaf_flop CLK]
    if {[loads $clock] >= 8} {
        error "eco: every clock leaf of $neighbours is full"
    }
    set reset [pin_net [least_loaded $flops RESET_B] RESET_B]
    set enable [pin_net [least_loaded $flops SCE] SCE]
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] [escaped $name]$suffix]
    lappend ::added $inst
    set output [odb::dbNet_create $::block [escaped $name]]
    set scan_next [$leaf_flop findITerm SCD]
    set scan_previous [$scan_next getNet]
    $scan_next disconnect
    $scan_next connect $output
    foreach {pin net} [list Q $output CLK $clock RESET_B $reset SCE $enable SCD $scan_previous D $d] {
        [$inst findITerm $pin] connect $net
    }
    lassign [$leaf_flop getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::registers $name $inst
    lappend ::scan_inserted "$name before [$leaf_flop getName] on [$clock getName]"
    return $output
}

# Placement of the base, kept to compare after legalization
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# THRESHOLD decode, from the handshake registers
set address [lmap i {0 1 2 3 4 5 6 7 8 9} { q u_registers.address_q\[$i\] }]
set control [register u_control.enable_q]
set high_a [gate sg13g2_nor4_1 [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] D [lindex $address 6]] $control]
set high_b [gate sg13g2_nor3_1 [list A [lindex $address 7] B [lindex $address 8] C [lindex $address 9]] $control]
set low [gate sg13g2_and4_1 [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D $high_a] $control]
set select [gate sg13g2_and2_1 [list A $low B $high_b] $control]
set edge [gate sg13g2_nor2b_1 [list A [q u_control.request_held] B_N [q u_control.u_request_sync.stage2]] $control]
set access [gate sg13g2_and3_1 [list A $edge B [q u_preset_in_clk.stage2] C $select] $control]
# stopped_flag leaves reset set, so its flop holds the complement.
set halted [gate sg13g2_nor2_1 [list A [q u_sequencer.stopped_flag] B [q u_control.enable_q]] $control]
# The three new loads of write_q share one buffer, which takes write_q from the net nearest to
# the control flops, among write_q and the outputs of the buffers that repair put on it, that has
# room for one more load.
proc copies {net} {
    set list [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend list {*}[copies [pin_net $inst X]]
        }
    }
    return $list
}
set write_source ""
lassign [$control getLocation] control_x control_y
foreach net [copies [q u_registers.write_q]] {
    if {[loads $net] >= 8} continue
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {abs($x - $control_x) + abs($y - $control_y)}]
    }
    if {$write_source eq "" || $reach < $write_reach} {
        set write_source $net
        set write_reach $reach
    }
}
if {$write_source eq ""} { error "eco: write_q and its buffers have no room for a load" }
set write [gate sg13g2_buf_2 [list A $write_source] $control]
set write_threshold [gate sg13g2_and3_1 [list A $access B $write C $halted] $control]
set read_threshold [gate sg13g2_nor2b_1 [list A $write B_N $access] $control]
set refused [gate sg13g2_nor2b_1 [list A $halted B_N $write] $control]

# THRESHOLD flops on the control leaves, each with a hold mux on its D pin.
# The neighbours are the control registers that rst_n clears, because the
# answer registers have their reset pin tied.
set control_flops [lsearch -all -inline -regexp [dict keys $registers] {^u_control\.(idle_limit_q|twiddle_\w+_q)\[}]
set threshold {}
for {set i 0} {$i < 8} {incr i} {
    set hold [odb::dbNet_create $block eco_threshold_d_$i]
    set name u_control.threshold_q\[$i\]
    set bit [flop $name {$_DFFE_PP0P_} $hold $control_flops]
    set mux [gate sg13g2_mux2_1 [list A0 $bit A1 [q u_registers.data_q\[$i\]] S $write_threshold] [register $name]]
    [[register $name] findITerm D] disconnect
    set_d $name $mux
    odb::dbNet_destroy $hold
    lappend threshold $bit
}

# Read data and the answer to THRESHOLD
for {set i 0} {$i < 8} {incr i} {
    set name u_control.data_q\[$i\]
    set_d $name [gate sg13g2_a21o_1 [list A1 $read_threshold A2 [lindex $threshold $i] B1 [old_d $name]] [register $name]]
}
set_d u_control.error_q [gate sg13g2_mux2_1 [list A0 [old_d u_control.error_q] A1 $refused S $access] [register u_control.error_q]]

# Write-back: Y kept at stage 1, the decision at stage 5
set near_subtract [register u_subtract.stage1_y_re\[0\]]
set threshold_subtract [lmap bit $threshold { gate sg13g2_buf_4 [list A $bit] $near_subtract }]
set word [lmap i {8 9 10 11 12 13 14 15} { q u_buffers.writeback_word\[$i\] }]
set kept [less $word $threshold_subtract $near_subtract]
set kept_select {}
for {set k 0} {$k < 3} {incr k} {
    lappend kept_select [gate sg13g2_buf_2 [list A $kept] $near_subtract]
}
for {set j 0} {$j < 12} {incr j} {
    foreach {axis base} {re 50 im 38} {
        set name u_subtract.stage1_y_${axis}\[$j\]
        set select [lindex $kept_select [expr {($j * 2 + ($axis eq "im")) / 8}]]
        set_d $name [gate sg13g2_mux2_1 [list A0 [old_d $name] A1 [q u_buffers.writeback_word\[[expr {$base + $j}]\]] S $select] [register $name]]
    }
}
set near_stage5 [register u_subtract.stage5_word\[0\]]
set stage4 [lmap i {8 9 10 11 12 13 14 15} { q u_subtract.stage4_word\[$i\] }]
set decision_kept [less $stage4 $threshold_subtract $near_stage5]
for {set j 0} {$j < 6} {incr j} {
    set name u_subtract.stage5_word\[$j\]
    set_d $name [gate sg13g2_mux2_1 [list A0 [old_d $name] A1 [q u_subtract.stage4_word\[$j\]] S $decision_kept] [register $name]]
}

# Derivative pass: CSI of the work carrier, compared beside the work tags
set near_tags [register u_buffers.work_even_tag\[0\]]
set threshold_buffers [lmap bit $threshold { gate sg13g2_buf_4 [list A $bit] $near_tags }]
# A register output with no room for the new loads hands its scan input to a new buffer, which
# then takes the new loads too.
proc tap_for {net count near} {
    if {[loads $net] + $count <= 8} { return $net }
    set trunk [gate sg13g2_buf_2 [list A $net] $near]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $trunk
        }
    }
    if {[loads $net] > 8 || [loads $trunk] + $count > 8} {
        error "eco: [$net getName] has no room for $count more loads"
    }
    return $trunk
}

set work_select {}
foreach bit {0 1} {
    set source [tap_for [q u_sequencer.iteration_buffer\[$bit\]] 2 $near_tags]
    lappend work_select [list [gate sg13g2_buf_2 [list A $source] $near_tags] [gate sg13g2_buf_2 [list A $source] $near_tags]]
}
# Buffer 3 is never used, and reads the odd macro of buffer 2 as the RTL's default does.
set lanes {
    even {u_buffer0_even u_buffer1_even u_buffer2_even u_buffer2_odd} u_derivative.u_even.stage1_valid
    odd  {u_buffer0_odd u_buffer1_odd u_buffer2_odd u_buffer2_odd} u_derivative.u_odd.stage1_valid
}
foreach {lane macros valid} $lanes {
    set side [expr {$lane eq "odd"}]
    set csi {}
    for {set b 0} {$b < 8} {incr b} {
        set sources [lmap macro $macros { q u_buffers.$macro.capture\[[expr {8 + $b}]\] }]
        lappend csi [gate sg13g2_mux4_1 [list A0 [lindex $sources 0] A1 [lindex $sources 1] A2 [lindex $sources 2] A3 [lindex $sources 3] \
            S0 [lindex $work_select 0 $side] S1 [lindex $work_select 1 $side]] $near_tags]
    }
    set below_next [less $csi $threshold_buffers $near_tags]
    set tags [lmap i {0 1 2 3 4 5 6 7} { string cat u_buffers.work_${lane}_tag\[$i\] }]
    set below [flop u_buffers.work_${lane}_below {$_DFF_PP0_} $below_next $tags]
    set_d $valid [gate sg13g2_nor2b_1 [list A $below B_N [old_d $valid]] [register $valid]]
}

puts "eco: [llength $added] cells created"
foreach line $scan_inserted { puts "eco: scan $line" }

# Legalize only the new cells
proc place_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::placed [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
}
place_new

# Counts, and the wires of every net that was touched
set cells_added 0
set cells_moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name]} {
        incr cells_added
    } elseif {[dict get $placed $name] ne $now} {
        incr cells_moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_new
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antennas.rpt
}
filler_placement $fill_cells
global_connect
check_placement

# Antenna diodes come after the count above
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && [[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
}

# Over-loaded nets of the ECO stop the stage, since the kit's fanout limit is 8
set overloaded {}
foreach net $touched {
    if {[loads $net] > 8} { lappend overloaded "[$net getName] ([loads $net])" }
}
if {[llength $overloaded] > 0} {
    error "eco: nets over the fanout limit: [join $overloaded {, }]"
}

set report [open $reports/eco_cells.txt w]
puts $report "cells_added $cells_added"
puts $report "cells_moved $cells_moved"
puts $report "flops_added [llength $scan_inserted]"
puts $report "nets_rerouted [llength $touched]"
puts $report "antenna_diodes $diodes"
foreach line $scan_inserted { puts $report "scan $line" }
close $report
puts "eco: $cells_added cells added, $cells_moved moved, [llength $touched] nets routed again"
write_db $eco_dir/eco.odb
