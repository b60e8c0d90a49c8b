#!/bin/sh
# Builds the output stage testbench and checks its demapper words against the model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$root/tests/unit/output
build=$root/build/datapath/output
sources="$root/rtl/ici_output.v $root/rtl/ici_output_fifo.v $root/rtl/ici_output_reciprocal.v"

mkdir -p "$build"
verilator --lint-only -Wall --top-module ici_output $sources > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_output \
  --Mdir "$build/obj" -o tb_output $sources "$unit/tb_output.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
python3 "$unit/make_cases.py" make "$build"

status=0
while read -r arguments; do
  folder=$(echo "$arguments" | sed 's/.*+case=\([^ ]*\).*/\1/')
  name=$(basename "$folder")
  "$build/obj/tb_output" $arguments > "$build/$name.log" 2>&1 || true
  grep -E "^FIGURE" "$build/$name.log" || true
  if grep -q "^OUTPUT RUN DONE" "$build/$name.log" && python3 "$unit/make_cases.py" check "$folder"; then
    echo "OUTPUT PASS $name"
  else
    grep -E "FAIL|Error|beyond|words|empty|held" "$build/$name.log" || true
    echo "OUTPUT FAIL $name"
    status=1
  fi
done < "$build/cases.txt"
exit $status
