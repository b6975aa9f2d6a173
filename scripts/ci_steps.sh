#!/usr/bin/env bash
# CI steps: each runs to the end, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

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

step "partition function checks" make function-partition
step "top function checks" make function-top
step "bench in the four-state simulator" make sim-four-state
step "partition synthesis and placement" make synth_partition part_place part_abstract part_image
step "top synthesis and placement" make synth_top top_place top_image
step "floorplan checks" make check
step "partition early sign-off" make early-partition
step "top early sign-off" make early-top

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
