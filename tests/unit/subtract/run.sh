#!/bin/sh
# Builds the subtract-and-decide testbench and checks its write-back words against the model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$root/tests/unit/subtract
build=$root/build/datapath/subtract
sources="$root/rtl/ici_subtract.v"

mkdir -p "$build"
verilator --lint-only -Wall --top-module ici_subtract $sources > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_subtract \
  --Mdir "$build/obj" -o tb_subtract $sources "$unit/tb_subtract.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
python3 "$unit/make_cases.py" make "$build"

status=0
while read -r arguments; do
  folder=$(echo "$arguments" | sed 's/.*+case=\([^ ]*\).*/\1/')
  name=$(basename "$folder")
  "$build/obj/tb_subtract" $arguments > "$build/$name.log" 2>&1 || true
  grep -E "^FIGURE" "$build/$name.log" || true
  if grep -q "^SUBTRACT RUN DONE" "$build/$name.log" && python3 "$unit/make_cases.py" check "$folder"; then
    echo "SUBTRACT PASS $name"
  else
    grep -E "FAIL|Error|beyond|writes|latency|macro" "$build/$name.log" || true
    echo "SUBTRACT FAIL $name"
    status=1
  fi
done < "$build/cases.txt"
exit $status
