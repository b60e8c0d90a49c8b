# Global placement
source flow/settings.tcl
load_stage scan_swap

set_dont_use $dont_use_cells

# Synthesis buffers go before placement and come back sized by repair_design.
remove_buffers

# Flops that load or capture one macro's pins stay in a band along its pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($pin_band_depth * $dbu)}]
set scan_masters [dict values $scan_map]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set macros {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { lappend macros [[$other getInst] getName] }
        }
    }
    set macros [lsort -unique $macros]
    if {[llength $macros] == 1} { lappend pin_flops([lindex $macros 0]) $inst }
}
foreach name [array names pin_flops] {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    switch [$macro getOrient] {
        R0 { set band [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]] }
        MX { set band [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]] }
        R270 { set band [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
    }
    set region [odb::dbRegion_create $block "pins_$name"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region "pins_$name"]
    foreach flop $pin_flops($name) { $group addInst $flop }
    puts "pin band of $name: [llength $pin_flops($name)] flops"
}
# Flops of the equalizer and demapper streams stay at their edge of the street: those on a port
# and those behind one cell, such as the input enable mux.
proc port_flops {patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {[$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 2} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] getName] in $::scan_masters} {
                        lappend found $inst
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets [lsort -unique $next]
        }
    }
    return [lsort -unique $found]
}
proc port_band {name box flops} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops { $group addInst $flop }
    puts "$name: [llength $flops] flops"
}
set core [$block getCoreArea]
set port_depth [expr {round($port_band_depth * $dbu)}]
set south_buffer [[find_instance [lindex $south_row 0]] getBBox]
set north_buffer [[find_instance [lindex $north_row 0]] getBBox]
# The west band stops short of the buffer macros' pin bands, which it would otherwise overlap.
port_band west_ports [list [$core xMin] [expr {[$south_buffer yMax] + $halo + $depth}] \
    [expr {[$core xMin] + $port_depth}] [expr {[$north_buffer yMin] - $halo - $depth}]] [port_flops $west_pins]
set upper [[find_instance $east_upper] getBBox]
set lower [[find_instance $east_lower] getBBox]
# Turned tables face west, away from the band; unturned ones face it, and it stops short of their pin bands.
set east_clear [expr {[lindex $east_orient 0] eq "R270" ? $halo : $halo + $depth}]
port_band east_ports [list [expr {[$core xMax] - $port_depth}] [expr {[$lower yMax] + $east_clear}] \
    [$core xMax] [expr {[$upper yMin] - $east_clear}]] [port_flops $east_pins]

global_placement -density $place_density
estimate_parasitics -placement
counted repair_design repair_design
report_design_area
save_stage global_place
