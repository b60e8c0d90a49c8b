#!/bin/sh
# Runs the release 4.0 demapper FIFO in lockstep with release 3.0's; --mutant N breaks the new one first
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$root/tests/unit/output_fifo
build=$root/build/datapath/output_fifo
mutants="1 2 3 4 5 6"

mutant=
case "$1" in
  "") ;;
  --mutant) mutant=$2 ;;
  --mutants)
    status=0
    for number in $mutants; do
      log=$build/mutant_$number.log
      mkdir -p "$build"
      if sh "$0" --mutant "$number" > "$log" 2>&1; then
        echo "OUTPUT FIFO MUTANT $number SURVIVED"
        status=1
      elif grep -q "^OUTPUT FIFO MUTANT $number FAIL" "$log"; then
        echo "OUTPUT FIFO MUTANT $number CAUGHT: $(grep -m 1 '^FAIL' "$log" || echo 'run did not finish')"
      else
        tail -5 "$log"
        echo "OUTPUT FIFO MUTANT $number NOT RUN"
        status=1
      fi
    done
    exit $status ;;
  *) echo "usage: $0 [--mutant N | --mutants]"; exit 2 ;;
esac

# Release 3.0 and the patched copy, renamed to sit side by side
mkdir -p "$build/reference" "$build/fast/rtl"
sed 's/^module ici_output_fifo (/module ici_output_fifo_reference (/' "$root/rtl/ici_output_fifo.v" > "$build/reference/ici_output_fifo_reference.v"
cp "$root/rtl/ici_output_fifo.v" "$build/fast/rtl/ici_output_fifo.v"
patch -d "$build/fast" -p1 --no-backup-if-mismatch --quiet < "$root/fast/pipeline.patch"
sed 's/^module ici_output_fifo (/module ici_output_fifo_fast (/' "$build/fast/rtl/ici_output_fifo.v" > "$build/fast/ici_output_fifo_fast.v"
grep -q "^module ici_output_fifo_reference (" "$build/reference/ici_output_fifo_reference.v"
grep -q "^module ici_output_fifo_fast (" "$build/fast/ici_output_fifo_fast.v"

for name in reference fast; do
  verilator --lint-only -Wall --top-module ici_output_fifo_$name "$build/$name/ici_output_fifo_$name.v" > "$build/lint_$name.log" 2>&1 || { cat "$build/lint_$name.log"; exit 1; }
done

# Mutants of the new FIFO, each of which the bench must fail
work=$build
label="OUTPUT FIFO"
if [ -n "$mutant" ]; then
  work=$build/mutant_$mutant
  label="OUTPUT FIFO MUTANT $mutant"
  mkdir -p "$work/fast"
  original=$build/fast/ici_output_fifo_fast.v
  broken=$work/fast/ici_output_fifo_fast.v
  case "$mutant" in
    # Storage written only when the pointer moves, and the bypass word taken from the storage
    1) sed -e 's/end else if (write) begin/end else if (store) begin/' \
           -e 's/stored ? storage\[read_pointer\] : write_data/storage[read_pointer]/' "$original" > "$broken" ;;
    # Output word loaded without dm_ready
    2) sed -e 's/end else if (next_valid \&\& out_free) begin/end else if (next_valid) begin/' "$original" > "$broken" ;;
    # Valid dropped one cycle late, so the last word is shown twice
    3) sed -e 's/^  reg        out_valid;/  reg        out_valid;\n  reg        late;/' \
           -e "s/^      out_valid <= 1'b0;/      out_valid <= 1'b0;\n      late <= 1'b0;/" \
           -e 's/^      out_valid <= next_valid;/      out_valid <= next_valid || (out_valid \&\& !late);\n      late <= out_valid \&\& !next_valid \&\& !late;/' \
           "$original" > "$broken" ;;
    # Write pointer moved by a bypassed word too
    4) sed -e 's/wire store = write \&\& !bypass;/wire store = write;/' "$original" > "$broken" ;;
    # Sixteen stored words seen as none
    5) sed -e "s/wire        stored = count != 5'd0;/wire        stored = count[3:0] != 4'd0;/" "$original" > "$broken" ;;
    # Empty output word filled only while dm_ready is high
    6) sed -e 's/wire out_free = !out_valid || dm_ready;/wire out_free = dm_ready;/' "$original" > "$broken" ;;
    *) echo "no mutant $mutant"; exit 2 ;;
  esac
  if cmp -s "$original" "$broken"; then
    echo "$label: the edit did not apply"
    exit 2
  fi
fi

# Bench
fast_source=$work/fast/ici_output_fifo_fast.v
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_output_fifo \
  --Mdir "$work/obj" -o tb_output_fifo "$build/reference/ici_output_fifo_reference.v" "$fast_source" \
  "$unit/tb_output_fifo.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

# Seeds, each with its own delay from issue to write
cycles=60000
status=0
for run in "1 0" "2 1" "3 4" "4 13" "5 16"; do
  set -- $run
  seed=$1
  delay=$2
  log=$work/seed_$seed.log
  result=0
  timeout 60 "$work/obj/tb_output_fifo" +seed=$seed +delay=$delay +cycles=$cycles > "$log" 2>&1 || result=$?
  grep -E "^OUTPUT FIFO COUNTS" "$log" || true
  if [ $result -eq 0 ] && grep -q "^OUTPUT FIFO RESULT errors=0 cycles=$cycles\$" "$log"; then
    echo "$label PASS seed $seed"
  else
    grep -E "^FAIL|Error|RESULT" "$log" || echo "run ended with status $result before its result"
    echo "$label FAIL seed $seed"
    status=1
  fi
done
exit $status
