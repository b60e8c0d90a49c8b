# Outline trial C: eight rows fewer than the chosen outline, 449 rows, a 444 um buffer street.
# Loaded after compact/settings.tcl.
set die_height 1719.90
set core_height 1697.22
set aspect_ratio [expr {$core_width / $core_height}]
set utilization 0.74
