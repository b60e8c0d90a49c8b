# Ottrelite-ICI faster speed grade: the block's limits with the main clock at
# 12 times the sample rate, in the compact derivative's slot. The file stands
# alone because the first clock table that matches binds, so it cannot include
# the block's limits and tighten the period.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Main clock 109.71 MHz (12 times the 64/7 MHz sample rate) at the
# slow corner; APB 50 MHz, asynchronous. Scan shift runs both clocks at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.114
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets, in nanoseconds as for the block: the neighbours' memories and
# logic set them, and a faster clock does not shorten those. The delays are the
# same in both modes.
[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["dm_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: an iteration on a 4K symbol within 32,000 cycles
[[goal]]
figure = "bench_iter_cycles_4k"
max = 32000

# Outline: the cost-down chip's slot of at most 7.0 mm2, as for the compact
# derivative, of which this grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 7000000

# Power on the testbench's workload run at this clock: the low-power
# derivative's 19.6 mW goal scaled by 12/10, so the energy per cycle may not
# grow
[[goal]]
figure = "power_mw"
max = 23.5
