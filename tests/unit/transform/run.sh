#!/bin/sh
# Builds the transform testbench and runs it on the cases that make_cases.py wrote
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/transform
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$models" > "$build/kit_models.vlt"

sources="$models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $models/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $root/rtl/ici_sram_1024x32_2p.v $root/rtl/ici_sram_512x32.v $(ls "$root"/rtl/ici_transform*.v)"

# Lint of the RTL, every warning fatal
verilator --lint-only -Wall -DFUNCTIONAL --top-module ici_transform "$build/kit_models.vlt" $sources > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_transform --Mdir "$build/obj" -o tb_transform \
  "$build/kit_models.vlt" \
  $sources "$root/tests/unit/transform/tb_transform.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Cases from the model, or the plusargs of one case on the command line
if [ $# -eq 0 ]; then
  python3 "$root/tests/unit/transform/make_cases.py"
  set -- $(tr ' ' '@' < "$build/cases.txt")
fi

status=0
: > "$build/run.log"
for case in "$@"; do
  "$build/obj/tb_transform" $(echo "$case" | tr '@' ' ') > "$build/case.log" 2>&1 || true
  cat "$build/case.log" >> "$build/run.log"
  grep -E 'stage|bin|memory|derivative|busy|done' "$build/case.log" | head -12
  grep -E '^FIGURE|^TRANSFORM|Error|Fatal' "$build/case.log" || echo "TRANSFORM FAIL $case: no verdict"
  grep -q '^TRANSFORM PASS' "$build/case.log" || status=1
done
exit $status
