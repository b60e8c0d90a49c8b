# Spare gates, inputs tied low, beside the derivative and write-back logic
source flow/settings.tcl
load_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Centre of the cells that the spares serve
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $spare_regions {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
            break
        }
    }
}
if {$count == 0} {
    error "no cells match $spare_regions"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# Each spare has a tie cell of its own, to stay within the fanout limit of 8.
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
dict for {cell number} $spare_cells {
    set master [$db findMaster $cell]
    for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block $master spare_${cell}_$k]
        set tie [odb::dbInst_create $block $tie_master spare_tie_${cell}_$k]
        set net [odb::dbNet_create $block spare_low_${cell}_$k]
        [$tie findITerm L_LO] connect $net
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        foreach placed [list $inst $tie] {
            $placed setLocation $centre_x $centre_y
            $placed setPlacementStatus PLACED
        }
        lappend spares [$inst getName] [$tie getName]
    }
}
global_connect
set_dont_touch $spares
puts "spares: [expr {[llength $spares] / 2}] gates near ([expr {$centre_x / [$block getDbUnitsPerMicron]}], [expr {$centre_y / [$block getDbUnitsPerMicron]}])"
save_stage spares
