#!/bin/bash
# runs each make target named on the command line and keeps going after a failure
passed=0
failed=0
failures=()
mkdir -p build/ci
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "--- $step FAILED in $(( $(date +%s) - start )) s"
  fi
  tail -n 25 "build/ci/$step.log"
done
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
