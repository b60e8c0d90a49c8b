# Final views: database, DEF, netlist and pin order, then SPEF a corner
source flow/backend_settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/eco_fix.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Database and DEF come before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Pin order, edge by edge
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
set file [open $build_dir/final_pins.txt w]
puts $file "# side, port, layer, x and y in um; each side listed counterclockwise from the south-west corner"
foreach row $rows {
    lassign $row rank along side name layer x y
    puts $file [format "%-6s %-20s %-7s %10.3f %10.3f" $side $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

# The kit's rules file holds one model, so the corners share the nominal wires. Sign-off extracts
# its own at each corner.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
    write_spef $build_dir/final_$corner.spef
}
