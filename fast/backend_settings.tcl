# Back-end settings of the faster speed grade, on top of the base's and the compact derivative's
# (flow/backend_settings.tcl, compact/backend_settings.tcl, compact/balance_gates.tcl)

set mode_sdc {func constraints/ici_fast_func.sdc shift constraints/ici_shift.sdc}

# SRAM clock advance. The 2048x64 buffer macros read in 9.52 ns derated at the slow corner, which
# left the worst capture register 0.30 ns short at 9.114 ns with release 3.0's 1.3 ns advance
# (its final layout, timed at the new period). The register trunk is delayed behind the point where
# the SRAM branches leave, so the macros lead the registers by 0.45 ns more, while the ports, timed
# against the mean register arrival, do not move. Paths into the macros pay for it: their worst, the
# BIST data inputs, had +3.46 ns at 10.937 ns.
set sram_clock_advance 1.75

# Tree cells that the move of the macro gates to the root leaves without loads are removed.
set remove_loadless_tree_cells 1

# Routed hold repair: every endpoint under the tree stage's 0.03 ns margin is repaired to it on the
# extracted route, in every build, and not only once one endpoint is below zero, so the count of
# hold cells no longer hangs on a single path (flow/eco_fix.tcl).
set routed_hold_margin $hold_margin
