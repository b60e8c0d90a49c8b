# Power grid: Metal1 rails, Metal5 straps over the macros, TopMetal1 straps as the block's pins
source flow/settings.tcl
load_stage pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Span of the short VDD! stubs along the pin edge, in microns from the macro's lower or left edge
proc stub_band {inst} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set low $height
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne "VDD!"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                if {[$box getDY] > $::stub_share * $height} continue
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    if {$high <= $low} {
        error "no VDD! stubs found on [$inst getName]"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    switch [$inst getOrient] {
        R0 - R270 { return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]] }
        MX { return [list [expr {double($height - $high) / $dbu}] [expr {double($height - $low) / $dbu}]] }
        default { error "[$inst getName]: no band rule for orientation [$inst getOrient]" }
    }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# No Metal5 straps over the cell rows. Rails and Metal5 both run horizontally, so such a strap
# only cut the rails under it off from their via stacks to TopMetal1 (PDN-0179).
# The TopMetal1 pairs are aligned so that one pair lies in the stub band of the turned macros.
# Unturned tables get Metal5 straps in their band like the other macros, and the pairs start half
# a pitch into the core.
set turned [find_instance $east_upper]
set band_pair [expr {2 * $top_strap_width + $top_strap_spacing}]
if {[$turned getOrient] eq "R270"} {
    lassign [stub_band $turned] band_low band_high
    set band_x [expr {double([[$turned getBBox] xMin] - [[$block getCoreArea] xMin]) / $dbu + ($band_low + $band_high - $band_pair) / 2}]
} else {
    set band_x [expr {($top_strap_pitch - $band_pair) / 2}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing $top_strap_spacing -offset [format %.2f [expr {fmod($band_x, $top_strap_pitch)}]] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# One grid for each macro, with a VDD and a VSS strap inside the stub band
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set grid macro[incr index]
    lassign [stub_band $inst] band_low band_high
    set band_pair [expr {2 * $band_strap_width + $band_strap_spacing}]
    set band_offset [format %.2f [expr {($band_low + $band_high - $band_pair) / 2}]]
    set box [$inst getBBox]
    set across [expr {double([$inst getOrient] eq "R270" ? [$box getDX] : [$box getDY]) / $dbu}]
    define_pdn_grid -macro -name $grid -instances [list "^[string map {. \\. [ \\[ ] \\]} $name]\$"] \
        -grid_over_boundary -starts_with POWER -halo $macro_halo
    if {[$inst getOrient] eq "R270"} {
        # A turned macro's Metal4 supply pins run along Metal5, so the core's TopMetal1 pair in its
        # band and the straps over its array reach them through stacked vias.
        add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
        continue
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $band_strap_width -spacing $band_strap_spacing \
        -pitch [expr {2 * $across}] -offset $band_offset -starts_with POWER
    # Straps over the array side, clear of the band. A macro whose array side is shorter than the
    # pitch gets one VDD and VSS pair in the middle of it.
    set body [expr {[$inst getOrient] eq "R0" ? $across - $band_high : $band_low}]
    if {$body < $macro_strap_pitch} {
        set body_start [expr {[$inst getOrient] eq "R0" ? $band_high : 0.0}]
        set body_offset [format %.2f [expr {$body_start + ($body - $macro_strap_pitch / 2 - $macro_strap_width) / 2}]]
    } elseif {[$inst getOrient] eq "R0"} {
        set body_offset [format %.2f [expr {$band_high + $macro_strap_pitch / 2}]]
    } else {
        set body_offset [format %.2f [expr {fmod($band_low - $macro_strap_pitch / 2, $macro_strap_pitch)}]]
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset $body_offset -starts_with POWER
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage power
