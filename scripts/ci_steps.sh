#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_steps.sh: runs the integration checks and counts them
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step is a make target; its log stays under build/ci
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL $step ($(( $(date +%s) - start )) s)"
    tail -n 30 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
