# Back-end settings of the compact derivative, on top of the base's (flow/backend_settings.tcl)

# Slew margin of the repair behind the tree. The flow's extraction is the kit's nominal model,
# and sign-off takes the slow corner's wires at 1.12 times its capacitance. Without a margin,
# nine clock-gate test-enable pins on the scan_en tree read 2.63 ns of slew at sign-off against
# the slow library's 2.507 ns. The capacitance limits passed there, and a capacitance margin as
# well left one Metal2 gcell edge a track over at global route.
set repair_design_options {-slew_margin 15}
