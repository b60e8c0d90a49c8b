# Global route, with antenna diodes at the macro pins and antenna repair
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_scenes repair_timing
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports $build_dir/reports

# Diodes at the macros
# The macro LEFs state no antenna values, so a long net into an SRAM input, or from an SRAM output
# to a gate, can break the rule in the GDS while check_antennas passes. Each such input and each
# gate that a macro drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master macro_diode$::diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}
proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        if {[$iterm isInputSignal]} {
            add_diode $net {*}[centre $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net {*}[[$load getInst] getLocation]
                }
            }
        }
    }
}
puts "macro diodes: $diodes"
global_connect
detailed_placement
check_placement

# Routing layers and capacity
set_routing_layers -signal $signal_layer_min-$route_layer_max -clock $signal_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# No -allow_congestion: a route that ends with overflow stops the flow here.
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
timing_summary global_route
report_design_area
save_stage global_route
write_def $build_dir/global_route.def
