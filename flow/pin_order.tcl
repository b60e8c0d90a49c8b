# Pin order of the loaded block
proc write_pin_order {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set order {south 0 east 1 north 2 west 3}
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box xMin] == [$die xMin]} {
                    set side west
                    set along [expr {[$die yMax] - $y}]
                } elseif {[$box xMax] == [$die xMax]} {
                    set side east
                    set along $y
                } elseif {[$box yMin] == [$die yMin]} {
                    set side south
                    set along $x
                } else {
                    set side north
                    set along [expr {[$die xMax] - $x}]
                }
                lappend rows [list [dict get $order $side] $along $side [$bterm getName] [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
    set file [open $path w]
    puts $file "# side, port, layer, x and y in um; each side listed counterclockwise from the south-west corner"
    foreach row $rows {
        lassign $row rank along side name layer x y
        puts $file [format "%-6s %-20s %-7s %10.3f %10.3f" $side $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $file
}
