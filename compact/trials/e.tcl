# Outline trial E: 433 rows, a 383 um buffer street. Loaded after compact/settings.tcl.
set die_height 1659.42
set core_height 1636.74
set aspect_ratio [expr {$core_width / $core_height}]
set utilization 0.77
