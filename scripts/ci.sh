#!/bin/bash
# Continuous integration steps

set -uo pipefail

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, keep its log, and go on whatever it gives
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    tail -25 "$log_dir/$name.log" | sed "s/^/ci: $name: /"
    echo "ci: $name: FAIL ($((SECONDS - start)) s), log in $log_dir/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step lint make lint
step cells make cells
step reset_check make reset-check
step signoff_function signoff run signoff/ustka_rfe.toml --only lock,design,bench -j 4 --out build/signoff/ci_function
step flow make place
step flow_slack python3 scripts/check_flow.py build/ustka_rfe
step early make early EARLY_INPUT=build/ustka_rfe/3_place.def
step floorplan_check make floorplan-check
step equivalence make equivalence

if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
