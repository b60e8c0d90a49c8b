# Nets of a metal-only change at one corner: pins, load, slew and the slack of every path through them
source flow/backend_settings.tcl
set folder $::env(TOUCHED_DIR)
set corner $::env(TOUCHED_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

foreach lib $libs {
    read_liberty $lib
}
read_db $folder/final.odb
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
source $rc_file
read_spef $folder/final_$corner.spef

set nets {}
set stream [open $::env(TOUCHED_LIST)]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "net"} { lappend nets [lindex $line 1] }
}
close $stream
if {[llength $nets] == 0} {
    error "no nets listed in $::env(TOUCHED_LIST)"
}

proc worst {paths} {
    if {[llength $paths] == 0} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set lines [list "Nets of the change in $folder at the $corner corner (times in ns, capacitance in pF)"]
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "net $name is not in $folder"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    set slew 0.0
    foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set load_pins [lsort [lmap pin $loads { get_full_name $pin }]]
    lappend lines "" "net $name"
    lappend lines "   driver [get_full_name $driver]   loads [join $load_pins {, }]"
    lappend lines [format "   capacitance %.4f  largest load slew %.3f" \
        [get_property $net capacitance] $slew]
    foreach mode {func shift} {
        set setup [find_timing_paths -through $net -path_delay max -sort_by_slack -scenes ${mode}_$corner]
        set hold [find_timing_paths -through $net -path_delay min -sort_by_slack -scenes ${mode}_$corner]
        lappend lines "   $mode  setup [worst $setup]  hold [worst $hold]"
    }
}
set report [open $::env(TOUCHED_OUT) w]
puts $report [join $lines \n]
close $report
puts "wrote $::env(TOUCHED_OUT)"
