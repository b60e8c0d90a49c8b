# Ottrelite-ICI compact derivative: the low-power derivative's limits, in a
# smaller outline for a cost-down chip. Every limit and goal of the block and
# the derivative's power goal hold unchanged.
include = "signoff/ici_lp.limits.toml"

# Outline of the cost-down chip's slot: at most 7.0 mm2, 27% below the
# 9.60 mm2 of the earlier revisions
[[goal]]
figure = "die_area_um2"
max = 7000000
