# Route-guide usage and track capacity per gcell and layer, for scripts/congestion_map.py
proc fail {message} {
    puts stderr "congestion map: $message"
    exit 1
}
foreach name {CONGESTION_DB CONGESTION_OUT CONGESTION_ADJUST} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
if {![file isfile $::env(CONGESTION_DB)]} {
    fail "no database $::env(CONGESTION_DB)"
}
read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layers {Metal2 Metal3 Metal4 Metal5}

# Layer adjustments
set adjustments [dict create]
foreach name $layers {
    dict set adjustments $name 0.0
}
if {[llength $::env(CONGESTION_ADJUST)] % 2} {
    fail "CONGESTION_ADJUST must pair each layer with a fraction, not '$::env(CONGESTION_ADJUST)'"
}
foreach {name fraction} $::env(CONGESTION_ADJUST) {
    if {$name ni $layers} {
        fail "CONGESTION_ADJUST names $name, which is not one of $layers"
    }
    if {![string is double -strict $fraction] || $fraction < 0.0 || $fraction >= 1.0} {
        fail "adjustment $fraction of $name is not a fraction in \[0, 1)"
    }
    dict set adjustments $name $fraction
}

# Gcell boundaries, closed by the die edge
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    fail "$::env(CONGESTION_DB) has no gcell grid; save the database after global routing"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set column_edges [concat $columns [$die xMax]]
set row_edges [concat $rows [$die yMax]]
set column_count [llength $columns]
set row_count [llength $rows]
set layer_size [expr {$column_count * $row_count}]

# Track capacity
# A track on a gcell boundary belongs to the gcell above or to the right of it. The small
# offset keeps a product such as 10 * (1 - 0.9), which comes out just below 1, from rounding down to 0.
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        fail "the technology has no layer $name"
    }
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL" || $tracks eq ""} {
        fail "$name has no routing tracks in the block"
    }
    set direction [$layer getDirection]
    if {$direction eq "VERTICAL"} {
        set positions [$tracks getGridX]
        set edges $column_edges
    } else {
        set positions [$tracks getGridY]
        set edges $row_edges
    }
    set keep [expr {1.0 - [dict get $adjustments $name]}]
    set capacity($name) {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set track_count [expr {[lsearch -bisect -integer $positions [expr {$high - 1}]] - [lsearch -bisect -integer $positions [expr {$low - 1}]]}]
        lappend capacity($name) [expr {int(floor($track_count * $keep + 1e-9))}]
    }
    set directions($name) $direction
    set layer_index($layer) [lsearch $layers $name]
    set is_vertical($layer) [expr {$direction eq "VERTICAL"}]
}

# Guide usage
# Guides of one net overlap where its segments meet, so each net counts once per gcell and
# layer. A gcell also holds the via stacks of its pins, which take no track across it, so the
# nets that run on into the next gcell along the preferred direction are counted apart.
set usage [lrepeat [expr {[llength $layers] * $layer_size}] 0]
set crossing $usage
set guide_count 0
foreach net [$block getNets] {
    set covered {}
    set crossed {}
    foreach guide [$net getGuides] {
        incr guide_count
        set layer [$guide getLayer]
        if {![info exists layer_index($layer)]} continue
        set offset [expr {$layer_index($layer) * $layer_size}]
        set box [$guide getBox]
        set first_column [lsearch -bisect -integer $columns [$box xMin]]
        set last_column [lsearch -bisect -integer $columns [expr {max([$box xMin], [$box xMax] - 1)}]]
        set first_row [lsearch -bisect -integer $rows [$box yMin]]
        set last_row [lsearch -bisect -integer $rows [expr {max([$box yMin], [$box yMax] - 1)}]]
        set vertical $is_vertical($layer)
        for {set row [expr {max($first_row, 0)}]} {$row <= $last_row} {incr row} {
            set base [expr {$offset + $row * $column_count}]
            for {set column [expr {max($first_column, 0)}]} {$column <= $last_column} {incr column} {
                lappend covered [expr {$base + $column}]
                if {$vertical ? $row < $last_row : $column < $last_column} {
                    lappend crossed [expr {$base + $column}]
                }
            }
        }
    }
    foreach key [lsort -integer -unique $covered] {
        lset usage $key [expr {[lindex $usage $key] + 1}]
    }
    foreach key [lsort -integer -unique $crossed] {
        lset crossing $key [expr {[lindex $crossing $key] + 1}]
    }
}
if {$guide_count == 0} {
    fail "$::env(CONGESTION_DB) holds no route guides; save the database after global routing"
}
set covered_cells [tcl::mathop::+ {*}$usage]
if {$covered_cells == 0} {
    fail "$::env(CONGESTION_DB) holds no route guides on $layers"
}

# Output
proc um {value} {
    expr {double($value) / $::dbu}
}
set out [open $::env(CONGESTION_OUT) w]
puts $out "# Route-guide congestion estimate of $::env(CONGESTION_DB)"
puts $out "# usage: nets whose guide covers the gcell on the layer"
puts $out "# crossing: nets whose guide runs on from the gcell into the next one up (vertical layer) or right (horizontal layer)"
puts $out "# capacity: routing tracks across the gcell, times one less the layer adjustment, rounded down"
puts $out "# Obstructions of macros and supply wires are not subtracted, so a count over capacity is guides per adjusted track, an estimate."
puts $out "# Coordinates are in microns."
puts $out "die,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
foreach name $layers {
    puts $out "layer,$name,$directions($name),[dict get $adjustments $name]"
}
puts $out "grid_x,[join [lmap edge $column_edges {um $edge}] ,]"
puts $out "grid_y,[join [lmap edge $row_edges {um $edge}] ,]"

# macro,name,x_min,y_min,x_max,y_max
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [string map {\" \"\"} [$inst getName]]
    puts $out "macro,\"$name\",[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}

# gcell,layer,column,row,usage,crossing,capacity
foreach name $layers {
    set offset [expr {[lsearch $layers $name] * $layer_size}]
    for {set row 0} {$row < $row_count} {incr row} {
        set lines {}
        for {set column 0} {$column < $column_count} {incr column} {
            set index [expr {$directions($name) eq "VERTICAL" ? $column : $row}]
            set key [expr {$offset + $row * $column_count + $column}]
            lappend lines "gcell,$name,$column,$row,[lindex $usage $key],[lindex $crossing $key],[lindex $capacity($name) $index]"
        }
        puts $out [join $lines \n]
    }
}
close $out
puts "congestion map: $guide_count guides, $column_count x $row_count gcells, written to $::env(CONGESTION_OUT)"
