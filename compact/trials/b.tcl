# Outline trial B: the plan's first outline, 457 rows, a 474 um buffer street.
# Loaded after compact/settings.tcl.
set die_height 1750.14
set core_height 1727.46
set aspect_ratio [expr {$core_width / $core_height}]
set utilization 0.73
