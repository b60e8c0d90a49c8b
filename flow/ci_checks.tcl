# CI checks on the stitched global placement: constraints, macros, supplies
source flow/settings.tcl
set database $build_dir/scan_stitch.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
# The functional mode is the level's own file (a speed grade has its own period), shift the block's
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "func"} {
    set sdc_file constraints/ici_$::env(CHECK_MODE).sdc
}
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
puts "ci checks with $sdc_file on $database"
read_libraries
read_db $database
source $rc_file

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "ci check $name: FAIL"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        incr ::failures
    } else {
        puts "ci check $name: PASS"
    }
}

# Constraints that match nothing show as STA-0363 to STA-0366 while the SDC is read.
set sdc_log $build_dir/logs/ci_checks_[file rootname [file tail $sdc_file]].log
utl::redirectFileBegin $sdc_log
read_sdc $sdc_file
utl::redirectFileEnd
set channel [open $sdc_log]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} [read $channel]]
close $channel
verdict "constraints match" $unmatched

# Unconstrained endpoints and other holes in the constraints
with_output_to_variable text { check_setup -verbose }
set holes [lmap line [split [string trim $text] \n] { string trim $line }]
verdict "constrained endpoints" $holes

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 12} { lappend problems "[llength $macros] macros, expected 12" }
verdict "legal macros" $problems

# Supplies: every supply pin on VDD or VSS, and both nets in one piece
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend problems "$net: $message" }
}
verdict "connected supplies" $problems

if {$failures} {
    puts "FAIL: $failures ci checks"
    exit 1
}
puts "PASS: ci checks"
