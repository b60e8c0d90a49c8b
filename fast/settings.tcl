# Layout settings of the faster speed grade, on top of the base's and the compact derivative's
# (flow/settings.tcl, compact/settings.tcl)

# The functional mode clocks clk at 9.114 ns; synthesis and every stage time against it
set sdc_file constraints/ici_fast_func.sdc
