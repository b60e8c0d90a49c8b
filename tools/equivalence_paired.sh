#!/bin/sh
# Register-paired equivalence of a layout netlist to a synthesized netlist, with scan held off and
# the scan outputs removed from both: every register of one has a partner of the same name in the
# other, with equal next state, clock and reset
set -eu
golden=$1
netlist=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    macro_libs="$macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath "$FLOW_DIR")/eqcheck_paired
rm -rf "$work"
mkdir -p "$work/in"
python3 tools/remove_output.py "$golden" scan_out > "$work/in/golden.v"
python3 tools/remove_output.py "$netlist" scan_out > "$work/in/net.v"

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$cells'$(printf ", '%s'" $macro_libs)]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 8
JOB

cd "$work"
eqcheck --config job.yaml
