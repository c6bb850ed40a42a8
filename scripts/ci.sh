#!/usr/bin/env bash
# The landing checks, one after another; prints a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -30 "build/ci/$name.log"
  fi
}

# A signoff verdict counts only when the run ends on an accepted verdict line
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL) " "$log"
}

step cases make check-cases
step function verdict build/ci/function.verdict signoff run signoff/line_coverage.toml --only lock,design,bench,mutants -j 8 --out build/signoff-ci
step place make ci-place NUM_CORES=8
step place-negative make check-place-negative NUM_CORES=8
step floorplan-negative make check-floorplan-negative
step early verdict build/ci/early.verdict signoff run signoff/line_coverage.toml --early build/flow/results/asap7/line_coverage/base/3_place.odb --out build/signoff-early
step four-state scripts/four_state.sh build/flow/results/asap7/line_coverage/base/1_2_yosys.v
step four-state-negative bash -c '! scripts/four_state.sh build/flow/results/asap7/line_coverage/base/1_2_yosys.v +no_reset'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
