# Back-end settings of the low-power derivative, on top of the base's

# Slew margin of the routed ECO stage. Sign-off takes the slow corner's wires at 1.12 times the
# nominal capacitance of the flow's extraction, and without a margin one buffer capture pin, at
# the end of a 0.15 pF net from an o21ai_1, read 2.508 ns against the slow library's 2.507 ns there.
set routed_slew_margin 15
