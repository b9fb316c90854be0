#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# run one check and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step function make signoff-function
step model make model-test
step flow make place-global
step reset_crossing make reset-crossing
step floorplan make check-floorplan
step equivalence make equivalence
step te_latency make te-latency
step reset_x make reset-x
step slvt make slvt-share
step dcs_queue tests/unit/dcs_queue/run.sh
step grade_function make grade-function
step grade_flow make grade-place-global
step grade_floorplan make grade-check-floorplan
step grade_equivalence make grade-equivalence-stitch
step grade_placed make grade-check-placed
step update_done_function make update-done-function
step update_done_flow make update-done-place-global
step compact_lock make compact-lock
step compact_flow make compact-place-global
step compact_floorplan make compact-check-floorplan
step compact_lp_lock make compact-lp-lock
step compact_lp_flow make compact-lp-place-global
step compact_lp_floorplan make compact-lp-check-floorplan
step compact_lp_early make compact-lp-early
step compact_lp_trace make compact-lp-trace-compare
step compact_lp_enables make compact-lp-enables-proof COMPACT_LP_ENABLES_FAULTS=gating_reset_fault

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
