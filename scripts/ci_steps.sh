#!/usr/bin/env bash
# CI steps in two groups that run side by side: the sign-off's function checks, and the flow of
# both levels through detailed routing with the checks on its results. Each step runs to the end,
# and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "ci: $passed passed, $failed failed"
  test "$failed" -eq 0
}

function_group() {
  step "partition function checks" make function-partition SIGNOFF_CORES=4
  step "top function checks" make function-top SIGNOFF_CORES=4
  step "bench in the four-state simulator" make sim-four-state
  summary
}

partition_checks() {
  step "partition netlist against its RTL" make equiv_final_partition
  step "routed partition checks" make routed-partition SIGNOFF_CORES=4
  step "partition early sign-off" make early-partition SIGNOFF_CORES=4
  summary
}

# The partition's own checks run beside the top's flow, which needs only its views.
flow_group() {
  step "partition flow to detailed routing" make synth_partition part_final part_abstract part_image
  "$0" partition > build/ci/partition.log 2>&1 &
  local partition_pid=$!
  step "top flow to detailed routing" make synth_top top_final top_image
  step "top netlist against its RTL" make equiv_final_top
  step "routed top checks" make routed-top
  step "floorplan checks" make check check-channels check-keepout
  step "bad cases of the own checks" make check-own-cases check-timing-cases check-soc-floorplan-cases sim-cases
  step "top early sign-off" make early-top
  wait $partition_pid
  local partition_status=$?
  echo "=== partition checks"
  cat build/ci/partition.log
  summary
  local flow_status=$?
  test $flow_status -eq 0 && test $partition_status -eq 0
}

case "${1:-all}" in
  function)
    function_group
    ;;
  flow)
    flow_group
    ;;
  partition)
    partition_checks
    ;;
  all)
    "$0" function > build/ci/function.log 2>&1 &
    function_pid=$!
    "$0" flow
    flow_status=$?
    wait $function_pid
    function_status=$?
    echo "=== function group"
    cat build/ci/function.log
    test $flow_status -eq 0 && test $function_status -eq 0
    status=$?
    echo "ci: flow group exit $flow_status, function group exit $function_status"
    exit $status
    ;;
esac
