#!/usr/bin/env bash
# Sign-off: both levels rebuilt from a clean build to GDS, the sign-off command on each level,
# then the project's own checks and the hand-off views. Each step runs to the end, and the
# summary line counts them.
set -u
cd "$(dirname "$0")/.."
signoff_cores=${SIGNOFF_CORES:-8}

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

step "clean build of both levels to GDS" bash -c "make clean && make synth_partition route"
step "partition sign-off" signoff run signoff/rnc_partition.toml -j "$signoff_cores"
step "top sign-off" signoff run signoff/rnc_top.toml -j "$signoff_cores"
step "partition utilization and floorplan" make part_check top_check
step "channels between partitions" make check-channels
step "PHY keep-out" make check-keepout
step "static IR drop at the PHY supply pins" make check-phy-ir
step "antenna ratios by layer in the top GDS" make check-strict-antenna
step "flat timing" make flat-timing check-flat-timing
step "skew and insertion at port registers" make check-port-clocks
step "scan shift through every chain" make sim-scan-shift
step "four-state reset of the netlists" make sim-reset-x
step "bad cases of the own checks" make part_check_cases top_check_test check-own-cases check-timing-cases check-soc-floorplan-cases sim-cases
step "hand-off views" make handoff

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
