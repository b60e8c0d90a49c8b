# Worst setup slack by endpoint group on a final layout, slow corner, functional mode of the
# settings' constraints. A level's layout can be timed against another level's period this way.
source flow/backend_settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
source $rc_file
read_spef $build_dir/final_slow.spef

set groups {
    "buffer capture registers"      {^u_buffers\.u_buffer\d_(even|odd)\.capture}
    "output FIFO word"              {^u_output\.u_fifo\.out_}
    "output FIFO storage, pointers" {^u_output\.u_fifo\.}
    "output stage"                  {^u_output\.}
    "subtract stage 1"              {^u_subtract\.stage1_}
    "subtract, other"               {^u_subtract\.}
    "transform multipliers"         {^u_transform\.u_lane\d\.u_multiplier\.}
    "transform, other"              {^u_transform\.}
    "SRAM inputs"                   {\.u_sram/}
    "clock gate enables"            {u_gate/(GATE|SCE)$}
    "output ports"                  {^(eq_ready|dm_valid|dm_data|bist_done|bist_fail|apb_)}
    "other registers"               {.}
}
set limit 2.0
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set worst {}
set count {}
set below {}
foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    foreach {label pattern} $groups {
        if {[regexp $pattern $name]} break
    }
    if {![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0]} {
        dict set worst $label [list $slack $name]
    }
    dict incr count $label
    if {$slack < 0} { dict incr below $label }
}

set clock_period [get_property [get_clocks clk] period]
set lines [list [format "Setup endpoints under %.1f ns of slack at the slow corner, clk at %.3f ns, on %s" \
    $limit $clock_period $build_dir/final.odb] ""]
lappend lines [format "%-30s %9s %9s %10s  %s" group endpoints negative "worst ns" "worst endpoint"]
foreach {label pattern} $groups {
    if {![dict exists $worst $label]} {
        lappend lines [format "%-30s %9d %9d %10s" $label 0 0 "> $limit"]
        continue
    }
    lassign [dict get $worst $label] slack name
    lappend lines [format "%-30s %9d %9d %10.3f  %s" $label [dict get $count $label] \
        [expr {[dict exists $below $label] ? [dict get $below $label] : 0}] $slack $name]
}
lappend lines "" [format "total %d endpoints under %.1f ns, %d negative" [llength $ends] $limit \
    [tcl::mathop::+ 0 {*}[dict values $below]]]
set report_dir [expr {[info exists ::env(ENDPOINTS_REPORT_DIR)] ? $::env(ENDPOINTS_REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir
set report [open $report_dir/endpoints_slow.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
