#!/bin/sh
# Builds and runs the equalizer input testbench, on rtl/ici_eq_in.v or on the RTL file given
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$root/tests/unit/eq_in
build=$root/build/datapath/eq_in
source=$root/rtl/ici_eq_in.v
if [ $# -gt 0 ]; then
  source=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  build=$build/given
fi

mkdir -p "$build"
verilator --lint-only -Wall --top-module ici_eq_in "$source" > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_eq_in \
  --Mdir "$build/obj" -o tb_eq_in "$source" "$unit/tb_eq_in.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
while read -r name arguments; do
  timeout 120 "$build/obj/tb_eq_in" $arguments > "$build/$name.log" 2>&1 || true
  grep -E "^FIGURE" "$build/$name.log" || true
  if grep -q "^EQ_IN RUN DONE" "$build/$name.log"; then
    echo "EQ_IN PASS $name"
  else
    grep -E "FAIL|Error|error|^trace|^  cycle|^counts" "$build/$name.log" | head -40 || true
    echo "EQ_IN FAIL $name"
    status=1
  fi
done <<CASES
carriers_8_seed_1 +seed=1 +last_carrier=7 +random_cycles=20000
carriers_8_seed_2 +seed=2 +last_carrier=7 +random_cycles=20000
carriers_8_seed_3 +seed=3 +last_carrier=7 +random_cycles=20000
carriers_16_seed_4 +seed=4 +last_carrier=15 +random_cycles=20000
carriers_16_seed_5 +seed=5 +last_carrier=15 +random_cycles=20000
carriers_2048_seed_6 +seed=6 +last_carrier=2047 +random_cycles=200000
CASES
exit $status
