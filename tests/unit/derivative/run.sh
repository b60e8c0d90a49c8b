#!/bin/sh
# Builds the derivative testbench and checks its writes against the model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$root/tests/unit/derivative
build=$root/build/datapath/derivative
sources="$root/rtl/ici_derivative.v $root/rtl/ici_derivative_lane.v"

mkdir -p "$build"
verilator --lint-only -Wall --top-module ici_derivative $sources > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_derivative \
  --Mdir "$build/obj" -o tb_derivative $sources "$unit/tb_derivative.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
python3 "$unit/make_cases.py" make "$build"

status=0
while read -r arguments; do
  folder=$(echo "$arguments" | sed 's/.*+case=\([^ ]*\).*/\1/')
  name=$(basename "$folder")
  "$build/obj/tb_derivative" $arguments > "$build/$name.log" 2>&1 || true
  grep -E "^FIGURE" "$build/$name.log" || true
  if grep -q "^DERIVATIVE RUN DONE" "$build/$name.log" && python3 "$unit/make_cases.py" check "$folder"; then
    echo "DERIVATIVE PASS $name"
  else
    grep -E "FAIL|Error|beyond|writes|done in" "$build/$name.log" || true
    echo "DERIVATIVE FAIL $name"
    status=1
  fi
done < "$build/cases.txt"
exit $status
