# Clock tree of the final layout at one corner: insertion delay and skew by gate, tree cells by size
source flow/backend_settings.tcl
set corner $::env(TREE_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdc func]
define_scene func_$corner -mode func -liberty $libs
source $rc_file
read_spef $build_dir/final_$corner.spef

set block [ord::get_db_block]

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]}
}

proc is_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

# Walk from a clock source through tree cells, recording each sink under its nearest gate
proc walk {net gate depth} {
    global sinks cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] $gate]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] $gate [expr {$depth + 1}] }
            }
        } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend sinks $gate [list "[$inst getName]/CLK" $depth gate]
            set below [[$inst findITerm GCLK] getNet]
            if {$below ne "NULL"} { walk $below [$inst getName] 0 }
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            dict lappend sinks $gate [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth $kind]
        }
    }
}

set out [open $build_dir/reports/clock_tree_$corner.txt w]
puts $out [format "%-34s %6s %6s %9s %9s %9s %9s %6s" clock/gate registers macros "min ns" "mean ns" "max ns" "skew ns" levels]
foreach clock {clk pclk} {
    set sinks {}
    set cells {}
    walk [[$block findBTerm $clock] getNet] $clock 0
    set all {}
    dict for {gate entries} $sinks {
        set arrivals {}
        set macros 0
        set levels 0
        foreach entry $entries {
            lassign $entry pin depth kind
            if {$kind eq "macro"} { incr macros; continue }
            if {$kind eq "gate"} continue
            lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
            set levels [expr {max($levels, $depth)}]
        }
        if {[llength $arrivals] == 0} continue
        lappend all {*}$arrivals
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $out [format "%-34s %6d %6d %9.3f %9.3f %9.3f %9.3f %6d" $gate [llength $arrivals] $macros $low \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}] $levels]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $out [format "%-34s %6d %6s %9.3f %9.3f %9.3f %9.3f" "$clock, all registers" [llength $all] "" $low \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
    set sizes {}
    dict for {name entry} $cells {
        lassign $entry master gate
        dict incr sizes "$master [expr {$gate eq $clock ? {above the gates} : {below a gate}}]"
    }
    foreach key [lsort [dict keys $sizes]] {
        puts $out [format "  %-50s %6d" "$clock tree: $key" [dict get $sizes $key]]
    }
    puts $out [format "  %-50s %6d" "$clock tree: cells" [dict size $cells]]
}
close $out
puts [read [open $build_dir/reports/clock_tree_$corner.txt]]
