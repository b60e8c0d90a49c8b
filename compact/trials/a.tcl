# Outline trial A: the largest core under 7.0 mm2 at the macros' width, 465 rows,
# a 504 um buffer street. Loaded after compact/settings.tcl.
set die_height 1780.38
set core_height 1757.70
set aspect_ratio [expr {$core_width / $core_height}]
set utilization 0.72
