#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

PY="${PYTHON:-python3}"
CASES=tests/cases/timing
TIMING="$PY scripts/timing_report.py --lpf all=constraints/marsala.lpf --idle clk_ref,clk_tx90"
OUT="${BUILD:-build}/tests/flow"
mkdir -p "$OUT"
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1)); echo "PASS $name"
  else
    failed=$((failed + 1)); echo "FAIL $name (exit $status)"; tail -n 15 "$OUT/$name.log" | sed 's/^/    /'
  fi
}

# TIMING SUMMARY
expect pass timing-met $TIMING --committed 1 --run 1=$CASES/met
expect fail timing-missed-committed $TIMING --committed 1 --run 1=$CASES/missed --run 2=$CASES/met
expect pass timing-one-other-seed-missed $TIMING --committed 1 --run 1=$CASES/met --run 2=$CASES/missed --run 3=$CASES/met
expect fail timing-all-others-missed $TIMING --committed 1 --run 1=$CASES/met --run 2=$CASES/missed --run 3=$CASES/missed
expect fail timing-unconstrained-clock $TIMING --committed 1 --run 1=$CASES/unconstrained
expect fail timing-no-result $TIMING --committed 1 --run 1=$CASES/does-not-exist
expect pass timing-allow-fail $TIMING --committed 1 --allow-fail --run 1=$CASES/missed

# FLOW SETTINGS
expect pass flow-settings $PY scripts/check_flow.py

# TEST RUNNER WITHOUT TESTS
empty="$OUT/empty-tree"
rm -rf "$empty"
mkdir -p "$empty/tests"
cp tests/run_all.sh "$empty/tests/"
expect fail run-all-without-tests bash "$empty/tests/run_all.sh"

echo "flow: $passed passed, $failed failed"
[ $failed -eq 0 ]
