# Functional mode of the faster speed grade (ici_fast): clk at 9.114 ns, 12 times the
# 64/7 MHz sample rate. Everything else is the block's functional mode.
set sdc_mode func
set clk_func_period 9.114
source constraints/ici_common.sdc
