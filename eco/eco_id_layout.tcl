# Metal-only ECO on the release 1.0 ECO database: ID reads 0x49434902
source flow/backend_settings.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START_DB)
if {[file normalize [file dirname $start_db]] eq [file normalize $eco_dir]} {
    error "eco_id: the start database $start_db lies in the output folder $eco_dir"
}
set reports $eco_dir/reports
file mkdir $reports

set ::build_dir [file dirname $start_db]
load_scenes [file rootname [file tail $start_db]]
set block [ord::get_db_block]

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
        error "eco_id: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_id: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco_id: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco_id: [$inst getName] is $master, not $pattern as planned"
    }
}

# The input pin of an instance that a net reaches
proc input_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { lappend found $iterm }
    }
    if {[llength $found] != 1} {
        error "eco_id: [$net getName] reaches [$inst getName] on [llength $found] pins, not one"
    }
    return [lindex $found 0]
}

# Read data cones of bits 0 and 1. The identifier term (finish_now with an ID
# read) enters the a221oi of bit 0 on C1. Bit 1 has an a22oi without it.
foreach bit {0 1} {
    set flop [register u_registers.read_data_q\[$bit\]]
    set inverter [driver [pin_net $flop D]]
    expect_master $inverter sg13g2_inv_*
    set aoi [driver [pin_net $inverter A]]
    set feedback [pin_net $flop Q]
    set response [pin_net [register u_control.data_q\[$bit\]] Q]
    dict set cone $bit [dict create flop $flop inverter $inverter aoi $aoi \
        feedback $feedback feedback_pin [input_on $aoi $feedback] \
        response $response response_pin [input_on $aoi $response]]
}
expect_master [dict get $cone 0 aoi] sg13g2_a221oi_*
expect_master [dict get $cone 1 aoi] sg13g2_a22oi_*

# Pin centres, for the length of a net as it will be connected
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[$::block getTech] getDbUnitsPerMicron]
    expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
           ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}
}

# Each cone takes the other bit's response and feedback. Then either each
# inverter drives the other flop (swap_d), or each inverter takes the other
# AOI (swap_inverter). The plan with the shorter new nets is taken.
proc moves {plan} {
    set list {}
    foreach {this other} {0 1 1 0} {
        set mine [dict get $::cone $this]
        set theirs [dict get $::cone $other]
        lappend list [list [dict get $mine response_pin] [dict get $theirs response]]
        lappend list [list [dict get $mine feedback_pin] [dict get $theirs feedback]]
        if {$plan eq "swap_d"} {
            lappend list [list [[dict get $theirs flop] findITerm D] [pin_net [dict get $mine inverter] Y]]
        } else {
            lappend list [list [[dict get $mine inverter] findITerm A] [pin_net [dict get $theirs aoi] Y]]
        }
    }
    return $list
}

proc plan_length {plan} {
    set pins [dict create]
    foreach move [moves $plan] {
        lassign $move iterm net
        dict set pins $net [list]
    }
    foreach net [dict keys $pins] {
        set iterms {}
        foreach iterm [$net getITerms] {
            set leaving 0
            foreach move [moves $plan] {
                if {[lindex $move 0] eq $iterm} { set leaving 1 }
            }
            if {!$leaving} { lappend iterms $iterm }
        }
        foreach move [moves $plan] {
            if {[lindex $move 1] eq $net} { lappend iterms [lindex $move 0] }
        }
        dict set pins $net $iterms
    }
    set total 0.0
    dict for {net iterms} $pins {
        set total [expr {$total + [half_perimeter $iterms]}]
    }
    return $total
}

set lengths [dict create]
foreach plan {swap_d swap_inverter} {
    dict set lengths $plan [plan_length $plan]
    puts [format "eco_id: plan %s, half perimeter of the changed nets %.1f um" $plan [dict get $lengths $plan]]
}
set plan [expr {[dict get $lengths swap_d] <= [dict get $lengths swap_inverter] ? "swap_d" : "swap_inverter"}]

# For the record, not built: with the spares alone, bit 1 would take a spare
# nand2 of its AOI and the inverted identifier term, and bit 0's C1 a spare tie.
proc nearest {pattern iterm} {
    lassign [pin_centre $iterm] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq ""} { error "eco_id: no cell matches $pattern" }
    return [lindex $best 0]
}
# The spare plan needs the identifier term's inverter, which synthesis may
# have folded into the gate that drives C1.
set identifier_inverter [driver [pin_net [dict get $cone 0 aoi] C1]]
set identifier_master [[$identifier_inverter getMaster] getName]
if {[string match sg13g2_inv_* $identifier_master]} {
    set spare [nearest spare_sg13g2_nand2_1_* [[dict get $cone 1 flop] findITerm D]]
    set spare_tie [nearest spare_tie_* [[dict get $cone 0 aoi] findITerm C1]]
    set spare_nets [list \
        [list [[dict get $cone 1 aoi] findITerm Y] [[dict get $cone 1 inverter] findITerm A] [$spare findITerm A]] \
        [list {*}[lmap iterm [[pin_net $identifier_inverter A] getITerms] { set iterm }] [$spare findITerm B]] \
        [list [$spare findITerm Y] [[dict get $cone 1 flop] findITerm D]] \
        [list [$spare_tie findITerm L_LO] [[dict get $cone 0 aoi] findITerm C1]]]
    set spare_lengths [lmap iterms $spare_nets { format %.1f [half_perimeter $iterms] }]
    set spare_plan "[$spare getName] [$spare_tie getName] $spare_lengths"
    puts "eco_id: spare plan with [$spare getName] and [$spare_tie getName], half perimeters $spare_lengths um"
} else {
    set spare_plan "none, C1 of bit 0 is driven by $identifier_master"
    puts "eco_id: no spare plan, C1 of bit 0 is driven by $identifier_master"
}
puts "eco_id: taking plan $plan"

# Connections only. The wires of every net that gains or loses a pin are
# routed again.
global_route -start_incremental
set changes {}
set touched {}
foreach move [moves $plan] {
    lassign $move iterm net
    set old [$iterm getNet]
    lappend changes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] -> [$net getName]"
    lappend touched $old $net
    $iterm disconnect
    $iterm connect $net
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_id_drc.rpt -verbose 1

# Antennas are repaired with metal bridges only, since a diode would be a new cell
set antenna_violations [check_antennas -report_file $reports/eco_id_antennas.rpt]
set antenna_repaired 0
if {$antenna_violations > 0} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route -output_drc $reports/eco_id_drc.rpt -verbose 1
    set antenna_repaired $antenna_violations
    set antenna_violations [check_antennas -report_file $reports/eco_id_antennas.rpt]
    if {$antenna_violations > 0} {
        error "eco_id: $antenna_violations antenna violations remain after rerouting with bridges"
    }
}

set drc_markers 0
if {[file exists $reports/eco_id_drc.rpt]} {
    set stream [open $reports/eco_id_drc.rpt]
    foreach line [split [read $stream] \n] {
        if {[string match "*violation type*" $line]} { incr drc_markers }
    }
    close $stream
}
if {$drc_markers > 0} {
    error "eco_id: the router left $drc_markers violations, see $reports/eco_id_drc.rpt"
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
    error "eco_id: [llength $differences] instances differ from the start database"
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
foreach net $touched {
    if {[loads $net] > 8} {
        error "eco_id: [$net getName] drives [loads $net] inputs, over the fanout limit of 8"
    }
}

set report [open $reports/eco_id_changes.txt w]
puts $report "start $start_db"
puts $report "plan $plan"
dict for {name length} $lengths {
    puts $report [format "half_perimeter %s %.1f" $name $length]
}
puts $report "instances [dict size $final_instances] unchanged"
puts $report "spare_plan $spare_plan"
puts $report "antenna_repaired $antenna_repaired"
foreach line $changes { puts $report "pin $line" }
foreach net $touched { puts $report "net [$net getName]" }
close $report
puts "eco_id: [llength $changes] pins reconnected on [llength $touched] nets, instances unchanged"
write_db $eco_dir/eco.odb
