#!/bin/bash
# Runs each CI step as a make target and prints a pass/fail count
cd "$(dirname "$0")/.."
passed=0
failed=0
for target in "$@"; do
  echo "=== ci step: $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== ci step $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== ci step $target FAILED in $(( $(date +%s) - start )) s"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
