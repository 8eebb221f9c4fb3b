#!/bin/bash
# Continuous integration steps

set -uo pipefail

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Count a finished step from its exit code and keep its log
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "ci: $name: PASS ($seconds s)"
    passed=$((passed + 1))
  else
    tail -25 "$log_dir/$name.log" | sed "s/^/ci: $name: /"
    echo "ci: $name: FAIL ($seconds s), log in $log_dir/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run one step in the foreground
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

step lint make lint
step cells make cells
step reset_check make reset-check

# Run the allocator's unit testbench, which the sign-off command does not run
step unit_bench make unit-bench

# Apply the ECO patches to a copy, then lint it and run its testbench
step eco_lint make eco-lint
step eco_bench make eco-bench

# Run the testbench and its mutants beside the flow, which uses other cores
echo "ci: signoff_function: signoff run --only lock,design,bench,coverage,mutants (in the background)"
function_start=$SECONDS
signoff run signoff/ustka_rfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function \
  > "$log_dir/signoff_function.log" 2>&1 &
function_pid=$!

step synth make synth
step equivalence make equivalence
step place make place
step early make early EARLY_INPUT=build/ustka_rfe/3_place.def
step floorplan_check make floorplan-check
step route make route
step repair make repair
step fix make fix
step final make final

# Prove the routed netlist equal to the RTL once the final stage has written it
if [ -f build/ustka_rfe/6_final.v ]; then
  step equivalence_routed make equivalence-routed
else
  echo "ci: equivalence_routed: no routed netlist" > "$log_dir/equivalence_routed.log"
  record equivalence_routed 1 0
fi
step flow_slack python3 scripts/check_flow.py build/ustka_rfe

# Sign-off passes with SIGNOFF OPEN when every failing item is in signoff/pending
wait $function_pid
function_status=$?
if [ $function_status -eq 0 ] && ! grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log_dir/signoff_function.log"; then
  function_status=1
fi
record signoff_function $function_status $((SECONDS - function_start))

if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
