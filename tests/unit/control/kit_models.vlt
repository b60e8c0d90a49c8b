`verilator_config
// The kit's cell models are read as they are
lint_off -file "*/sg13g2_stdcell/verilog/*"
