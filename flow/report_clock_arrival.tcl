# Clock arrival at the registers of the final layout at one corner: early, late and their midpoint
source flow/backend_settings.tcl
set corner $::env(ARRIVAL_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdc func]
define_scene func_$corner -mode func -liberty $libs
source $rc_file
# Another extraction of the same layout (the sign-off run's, say) may be given instead of the flow's
if {[info exists ::env(ARRIVAL_SPEF)]} {
    read_spef $::env(ARRIVAL_SPEF)
} else {
    read_spef $build_dir/final_$corner.spef
}

# Rising-edge registers of each clock, macros and clock gates left out, as the port budgets take them.
# The flow's clock tree report gives the late arrival. The port budgets count from the constraints'
# mean arrival (mean_clock_arrival, sourced with the constraints), the last column.
set out [open $::env(ARRIVAL_OUT) w]
puts $out [format "%-6s %9s %12s %12s %12s %12s %12s" clock registers "early ns" "late ns" "midway ns" "late-midway" "budget ns"]
foreach clock {clk pclk} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[get_property $cell is_clock_gate]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $late] == 0} { error "no registers on $clock" }
    set count [llength $late]
    set mean_early [expr {[tcl::mathop::+ {*}$early] / $count}]
    set mean_late [expr {[tcl::mathop::+ {*}$late] / $count}]
    set midway [expr {($mean_early + $mean_late) / 2}]
    puts $out [format "%-6s %9d %12.3f %12.3f %12.3f %12.3f %12.3f" $clock $count $mean_early $mean_late $midway \
        [expr {$mean_late - $midway}] [mean_clock_arrival $clock]]
}
close $out
puts "wrote $::env(ARRIVAL_OUT)"
