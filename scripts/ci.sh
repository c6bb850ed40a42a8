#!/usr/bin/env bash
# The landing checks; prints a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# A signoff verdict counts only when the run ends on an accepted verdict line
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail|^SIGNOFF" "$log"
  [ "$status" -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL) " "$log"
}

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -30 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

# The bench, its coverage and its mutants run beside the flow
echo "=== function: signoff --only lock,design,bench,coverage,mutants (in the background)"
verdict build/ci/function.signoff.log signoff run signoff/line_coverage.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci &
function_job=$!

# The final revision's cases and bench on its patched copy, one after the
# other since each target lays the copy afresh, also in the background
echo "=== final-function: make final-check-cases final-check-base-cases final-bench (in the background)"
verdict build/ci/final-function.signoff.log \
  bash -c 'make final-check-cases && make final-check-base-cases && make final-bench' &
final_job=$!

# A step in the background; its status goes to build/ci/NAME.rc
background() {
  local name=$1
  shift
  echo "=== $name: $* (in the background)"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

collect() {
  local name=$1
  local status=1
  [ -s "build/ci/$name.rc" ] && status=$(cat "build/ci/$name.rc")
  record "$name" "$status"
}

step cases make check-cases
step floorplan-negative make check-floorplan-negative
step place make ci-place NUM_CORES=8

# The checks on the placed database run side by side. The four-state
# check and its negative run share a work folder, so they run in turn.
rm -f build/ci/*.rc
background place-negative make check-place-negative NUM_CORES=8
background supply-pins-negative make supply-pins-negative
background early verdict build/ci/early.signoff.log signoff run signoff/line_coverage.toml --early build/flow/results/asap7/line_coverage/base/3_place.odb --out build/signoff-early
four_state() {
  scripts/four_state.sh build/flow/results/asap7/line_coverage/base/1_2_yosys.v > build/ci/four-state.log 2>&1
  echo $? > build/ci/four-state.rc
  # The negative run must fail in the simulation itself, on unknown outputs,
  # not earlier for another reason.
  bash -c 'rm -f build/four_state/run.log; \
    ! scripts/four_state.sh build/flow/results/asap7/line_coverage/base/1_2_yosys.v +no_reset \
    && grep -q "^FOUR_STATE FAIL$" build/four_state/run.log \
    && grep -q "had an unknown control output" build/four_state/run.log' > build/ci/four-state-negative.log 2>&1
  echo $? > build/ci/four-state-negative.rc
}
echo "=== four-state, four-state-negative (in the background, in turn)"
four_state &
wait_list=$(jobs -p | grep -v -e "^$function_job\$" -e "^$final_job\$")
for job in $wait_list; do
  wait "$job"
done
for name in place-negative supply-pins-negative early four-state four-state-negative; do
  collect "$name"
done

wait "$function_job"
status=$?
grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail|^SIGNOFF" build/ci/function.signoff.log > build/ci/function.log
record function $status

wait "$final_job"
status=$?
grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail|^SIGNOFF" build/ci/final-function.signoff.log > build/ci/final-function.log
record final-function $status

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
