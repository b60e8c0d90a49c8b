# Pins of the compact outline, placed anew: equalizer west and demapper east in the street, the
# rest south through the channel, each bus in bit order and each interface as one group
source flow/settings.tcl
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($pin_band_depth * $dbu)}]

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ports of a bus in bit order, or a single port
proc bus {name} {
    set ports [get_ports ${name}\[*\]]
    if {[llength $ports] == 0} {
        if {[llength [get_ports $name]] != 1} { error "no port $name" }
        return [list $name]
    }
    set bits [lsort -integer [lmap port $ports { regsub {^.*\[(\d+)\]$} [get_full_name $port] {\1} }]]
    lmap bit $bits { format "%s\[%d\]" $name $bit }
}

proc ordered {names} {
    set ports {}
    foreach name $names { lappend ports {*}[bus $name] }
    return $ports
}

# Every port must fall in exactly one group
set placed {}
proc constrain {side from to groups} {
    set names {}
    foreach group $groups {
        set ports [ordered $group]
        lappend names {*}$ports
        set_io_pin_constraint -group -order -pin_names $ports
    }
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
    lappend ::placed {*}$names
    puts "pins $side $from-$to: [llength $names] in [llength $groups] groups"
}

# Street between the buffer rows
set south_buffer [[find_instance [lindex $south_row 0]] getBBox]
set north_buffer [[find_instance [lindex $north_row 0]] getBBox]
set west_from [microns [expr {[$south_buffer yMax] + $halo}]]
set west_to [microns [expr {[$north_buffer yMin] - $halo}]]
constrain left $west_from $west_to $west_groups

# Between the twiddle tables' pin bands, which face this stretch of the east edge
set upper [[find_instance $east_upper] getBBox]
set lower [[find_instance $east_lower] getBBox]
set east_from [microns [expr {[$lower yMax] + $halo + $depth}]]
set east_to [microns [expr {[$upper yMin] - $halo - $depth}]]
constrain right $east_from $east_to $east_groups

# Channel in the south row
set channel [lsearch $south_row channel]
set channel_west [[find_instance [lindex $south_row [expr {$channel - 1}]]] getBBox]
set channel_east [[find_instance [lindex $south_row [expr {$channel + 1}]]] getBBox]
set south_from [microns [expr {[$channel_west xMax] + $halo}]]
set south_to [microns [expr {[$channel_east xMin] - $halo}]]
constrain bottom $south_from $south_to $south_groups

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set missing [lmap port $ports { expr {$port in $placed ? [continue] : $port} }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
    error "pin groups miss [lrange $missing 0 9] or name a port twice"
}

# place_pins orders the groups by the netlist, so a new netlist moves them.
# Release 3.0's pins, which chip integration has fixed, come from its table.
if {$pin_table eq ""} {
    place_pins -hor_layers [lsort -unique [concat $west_layers $east_layers]] -ver_layers $south_layers
} else {
    place_pins_from_table $pin_table
}

set report [open $build_dir/reports/pins.txt w]
puts $report "west $west_from $west_to"
puts $report "east $east_from $east_to"
puts $report "south $south_from $south_to"
close $report
save_stage pins
write_def $build_dir/pins.def
