# Back-end settings of the compact derivative, on top of the base's (flow/backend_settings.tcl)

# Slew and capacitance margins of the repair behind the tree. The flow's extraction is the kit's
# nominal model, and sign-off takes the slow corner's wires at 1.12 times its capacitance. Without
# a margin, nine clock-gate test-enable pins on the scan_en tree read 2.63 ns of slew at sign-off
# against the slow library's 2.507 ns.
set repair_design_options {-slew_margin 15 -cap_margin 15}
