# Scan swap: every flop becomes its scan twin, scan enable on scan_en
source flow/settings.tcl
load_stage power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_map $name]} continue
    set scan_master [$db findMaster [dict get $scan_map $name]]
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${old_name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect
save_stage scan_swap
