# Placement density of the base (0.60), as the first outline trials A and B had it. Loaded after
# compact/settings.tcl.
set place_density 0.60
