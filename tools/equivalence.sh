#!/bin/sh
# Equivalence of a layout netlist to the RTL, with scan held off and the scan outputs removed
set -eu
netlist=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    macro_libs="$macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath "$FLOW_DIR")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top "$TOP" --lib "$cells" $(printf -- ' --lib %s' $macro_libs) --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SYNTH_RTL
python3 tools/remove_output.py "$netlist" scan_out > "$work/in/net.v"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# Registers pair by name unless the reference holds an x (a read past an array's end), which
# the netlist may fill with any value. That needs free registers, matched from the resets.
registers="registers: paired"
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    registers="reset: {rst_n: 0, presetn: 0}
reset_cycles: 4"
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$cells'$(printf ", '%s'" $macro_libs)]
mode: replace
$registers
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 600
threads: 8
JOB

cd "$work"
eqcheck --config job.yaml
