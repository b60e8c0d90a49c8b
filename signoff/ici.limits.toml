# Ottrelite-ICI sign-off limits, from the specification.
# Both revisions (signoff/ici.toml and signoff/ici_eco.toml) include this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Main clock 91.43 MHz at the slow corner; APB 50 MHz, asynchronous.
# Scan shift runs both clocks at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.937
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

# Port budgets. The neighbours' delays are the same in both modes.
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

# Outline, fixed at RTL freeze: the frozen netlist at 52% starting
# utilization gives a 2:1 die of 4,371.8 x 2,196.2 um (9,601,350 um2)
[[goal]]
figure = "die_area_um2"
max = 9610000
