# Worst paths of the final layout at one corner: setup at slow, hold at fast
source flow/backend_settings.tcl
set corner $::env(PATHS_CORNER)
switch $corner {
    slow {
        set libs $slow_libs
        set delay max
        set check setup
        set count 5
        set modes func
    }
    fast {
        set libs $fast_libs
        set delay min
        set check hold
        set count 1
        set modes {func shift}
    }
    default { error "no libraries for corner $corner" }
}
if {[info exists ::env(PATHS_MODES)]} {
    set modes $::env(PATHS_MODES)
}
set report_dir [expr {[info exists ::env(PATHS_REPORT_DIR)] ? $::env(PATHS_REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir

foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
source $rc_file
read_spef $build_dir/final_$corner.spef

# A step within one cell is an arc, any other a net
proc stage_name {from to} {
    if {![get_property $to is_port] && [get_cells -of_objects $from] eq [get_cells -of_objects $to]} {
        set cell [get_cells -of_objects $to]
        return "cell [get_full_name $cell] ([get_property $cell ref_name]) [get_property $from name] -> [get_property $to name]"
    }
    return "net [get_full_name [get_nets -of_objects $to]] ([get_full_name $from] -> [get_full_name $to])"
}

# Largest delay step of a path, its launching clock-to-output arc included
# The launching clock pin comes right after the start point in the path's pins, which run
# from the end point back to the clock source. Pin arrivals are the earliest or latest over
# the session's scenes, which share one clock tree, so the launching edge is taken as the last
# one before the start point's arrival.
proc largest_step {end delay} {
    set points [get_property $end points]
    set steps {}
    set pins [[$end path] pins]
    set start [get_property [lindex $points 0] pin]
    set clock_pin [lindex $pins [llength $points]]
    set start_arrival [get_property [lindex $points 0] arrival]
    set first_arrival $start_arrival
    if {$clock_pin ne "" && ![get_property $start is_port] &&
        [get_cells -of_objects $clock_pin] eq [get_cells -of_objects $start]} {
        set edges [lmap edge {rise fall} { get_property $clock_pin arrival_${delay}_$edge }]
        set launch [tcl::mathfunc::max {*}[lmap time $edges { expr {$time <= $start_arrival ? $time : [continue]} }]]
        lappend steps [list [expr {$start_arrival - $launch}] [stage_name $clock_pin $start]]
        set first_arrival $launch
    }
    for {set k 1} {$k < [llength $points]} {incr k} {
        set from [lindex $points [expr {$k - 1}]]
        set to [lindex $points $k]
        lappend steps [list [expr {[get_property $to arrival] - [get_property $from arrival]}] \
            [stage_name [get_property $from pin] [get_property $to pin]]]
    }
    set largest [lindex [lsort -real -decreasing -index 0 $steps] 0]
    set path_delay [expr {[get_property [lindex $points end] arrival] - $first_arrival}]
    list {*}$largest $path_delay [llength $steps]
}

# The report is written at the end, so that a failed session leaves none.
set lines [list "Worst $check paths at the $corner corner, on final.odb with final_$corner.spef (times in ns)"]
foreach mode $modes {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack -scenes ${mode}_$corner]
    if {[llength $ends] == 0} {
        error "no $check paths in mode $mode at the $corner corner"
    }
    lappend lines "" "mode $mode, [expr {$count == 1 ? "worst path" : "$count worst paths"}]"
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        lassign [largest_step $end $delay] step_delay step path_delay steps
        lappend lines [format "%d  slack %.3f  group %s" [incr rank] [get_property $end slack] [$end path_group_name]]
        lappend lines "   start  [get_full_name [get_property $end startpoint]]"
        lappend lines "   end    [get_full_name [get_property $end endpoint]]"
        lappend lines [format "   largest step %.3f of %.3f over %d steps: %s" $step_delay $path_delay $steps $step]
    }
}
set report [open $report_dir/paths_$corner.txt w]
puts $report [join $lines \n]
close $report
puts "wrote $report_dir/paths_$corner.txt"
