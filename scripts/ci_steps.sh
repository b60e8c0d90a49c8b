#!/bin/bash
# Runs each CI step as a make target and prints a pass/fail count. A step written as
# a+b+c runs those targets side by side, each into its own log, which is printed once
# all of them have ended. They run with LAYOUTS_BUILT=1, and must not share a prerequisite
# that make brings up to date.
cd "$(dirname "$0")/.."
passed=0
failed=0
logs=build/ci_steps
mkdir -p "$logs"

for step in "$@"; do
  IFS=+ read -r -a targets <<< "$step"
  start=$(date +%s)
  if [ "${#targets[@]}" -eq 1 ]; then
    echo "=== ci step: $step"
    if make --no-print-directory "$step"; then
      passed=$((passed + 1))
      echo "=== ci step $step passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      echo "=== ci step $step FAILED in $(( $(date +%s) - start )) s"
    fi
    continue
  fi

  echo "=== ci steps side by side: ${targets[*]}"
  pids=()
  for target in "${targets[@]}"; do
    make --no-print-directory LAYOUTS_BUILT=1 "$target" > "$logs/$target.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!targets[@]}"; do
    target=${targets[$index]}
    if wait "${pids[$index]}"; then status=passed; else status=FAILED; fi
    echo "=== ci step: $target"
    cat "$logs/$target.log"
    if [ "$status" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "=== ci step $target $status in $(( $(date +%s) - start )) s (side by side)"
  done
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
