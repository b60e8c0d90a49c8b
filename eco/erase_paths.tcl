# Paths of the ERASE change and of the equalizer inputs at one corner, setup and hold
source flow/backend_settings.tcl
set folder $::env(PATHS_DIR)
set corner $::env(PATHS_CORNER)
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

# Compare and zeroing (the kill nets), the ERASE register and its read, the ID bit
set groups [list "compare into the output FIFO" {-through erase_below_7}]
set kill_nets [get_nets -quiet erase_keep_*]
if {$kill_nets eq ""} { error "no kill net erase_keep_* in $folder" }
foreach net $kill_nets {
    set side [string range [get_full_name $net] [string length erase_keep_] end]
    lappend groups "CSI zeroing, $side side" [list -through [get_full_name $net]]
}
lappend groups "ERASE register" {-to spare_u_sequencer_flop_0/D} "ERASE read" {-through erase_read_term} \
    "ID bit 1" {-through id_bit1} "equalizer inputs" {-from eq_data*}

set stream [open $::env(PATHS_OUT) w]
puts $stream "Paths of the ERASE change in $folder at the $corner corner, mode func (times in ns)"
foreach {title selection} $groups {
    set arguments {}
    foreach {option name} $selection {
        switch -- $option {
            -through {
                set net [get_nets -quiet $name]
                if {$net eq ""} { error "no net $name in $folder" }
                lappend arguments -through $net
            }
            -to {
                set pin [get_pins -quiet $name]
                if {$pin eq ""} { error "no pin $name in $folder" }
                lappend arguments -to $pin
            }
            -from {
                set ports [get_ports -quiet $name]
                if {$ports eq ""} { error "no port $name in $folder" }
                lappend arguments -from $ports
            }
        }
    }
    foreach delay {max min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -sort_by_slack -scenes func_$corner]
        if {[llength $paths] == 0} { error "no $delay path for $title" }
        set path [lindex $paths 0]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $stream [format "%-34s %-5s %8.3f  %s -> %s" $title $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Both checks of eq_data[2], the speed grade's worst setup path at the slow corner, which hold
# repair padded with a delay cell
foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_ports {eq_data[2]}] -path_delay $delay -scenes func_$corner] 0]
    puts $stream [format "%-34s %-5s %8.3f  %s -> %s" "eq_data\[2\]" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream

# The worst setup path of the compare in full, and the worst equalizer input path at both checks
report_checks -through [get_nets erase_below_7] -path_delay max -scenes func_$corner -fields {slew cap} \
    -digits 3 > $::env(PATHS_OUT).compare
report_checks -from [get_ports eq_data*] -path_delay min_max -scenes func_$corner -fields {slew cap} \
    -digits 3 > $::env(PATHS_OUT).equalizer
puts "wrote $::env(PATHS_OUT)"
