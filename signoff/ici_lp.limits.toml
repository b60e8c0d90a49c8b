# Ottrelite-ICI low-power derivative: the block's limits, and its power goal.
# The derivative is a drop-in for the same chip, so every limit and goal of
# the block holds for it unchanged.
include = "signoff/ici.limits.toml"

# Power on the testbench's workload run, which streams 4K symbols paced as
# the equalizer sends them: about 10% under the 21.8 to 21.9 mW of the
# release 1.1 revisions.
[[goal]]
figure = "power_mw"
max = 19.6
