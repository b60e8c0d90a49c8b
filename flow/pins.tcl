# Pins: equalizer west and demapper east in the street, the rest south through the channel
source flow/settings.tcl
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Street between the buffer rows
set south_buffer [[find_instance [lindex $south_row 0]] getBBox]
set north_buffer [[find_instance [lindex $north_row 0]] getBBox]
set west_from [microns [expr {[$south_buffer yMax] + $halo}]]
set west_to [microns [expr {[$north_buffer yMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_from-$west_to

# Between the twiddle tables
set upper [[find_instance $east_upper] getBBox]
set lower [[find_instance $east_lower] getBBox]
set east_from [microns [expr {[$lower yMax] + $halo}]]
set east_to [microns [expr {[$upper yMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_from-$east_to

# Channel in the south row
set channel [lsearch $south_row channel]
set channel_west [[find_instance [lindex $south_row [expr {$channel - 1}]]] getBBox]
set channel_east [[find_instance [lindex $south_row [expr {$channel + 1}]]] getBBox]
set south_from [microns [expr {[$channel_west xMax] + $halo}]]
set south_to [microns [expr {[$channel_east xMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_from-$south_to

# place_pins orders the pins of a region by the netlist, so a new netlist
# moves them. A layout that must keep the pins of an integrated one takes
# them from its table (PIN_TABLE).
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
