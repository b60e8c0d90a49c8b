# Pins: every signal pin of the integrated revision, read from its final DEF
source flow/settings.tcl
load_stage macros

set block [ord::get_db_block]
set source_def $::env(PIN_SOURCE_DEF)

# Signal pins of the source DEF: name, layer, box and placement
# The PINS section holds one pin per statement, ended by a semicolon.
set text [read [open $source_def]]
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "$source_def: no UNITS line"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$source_def: no PINS section"
}
set source_pins {}
foreach statement [split $section ";"] {
    if {![regexp {^\s*- (\S+) } $statement -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1]} {
        error "$source_def: pin $name has no single box"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> status x y]} {
        error "$source_def: pin $name is not placed unrotated"
    }
    dict set source_pins [string map {\\ {}} $name] [list $layer \
        [expr {double($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {double($y + ($y0 + $y1) / 2.0) / $def_units}] \
        [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
}

# Same ports on both sides
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set missing [lmap port $ports { expr {[dict exists $source_pins $port] ? [continue] : $port} }]
set extra [lmap pin [dict keys $source_pins] { expr {$pin in $ports ? [continue] : $pin} }]
if {[llength $missing] || [llength $extra]} {
    error "pins differ from $source_def: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}

foreach port $ports {
    lassign [dict get $source_pins $port] layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}
puts "pins: [llength $ports] placed from $source_def"

save_stage pins
write_def $build_dir/pins.def
