# Outline trial D: 441 rows, a 414 um buffer street. Loaded after compact/settings.tcl.
set die_height 1689.66
set core_height 1666.98
set aspect_ratio [expr {$core_width / $core_height}]
set utilization 0.76
