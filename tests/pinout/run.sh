#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/pinout
CHECK="${PYTHON:-python3} scripts/check_pinout.py --top rtl/top/marsala_top.sv"
passed=0
failed=0

report() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); echo "PASS $2"; else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# COMMITTED PIN PLAN
if $CHECK --lpf constraints/marsala.lpf --doc doc/pinout.rst > /dev/null; then
  report pass "committed plan is clean"
else
  report fail "committed plan is clean"
fi

# BAD INPUTS
for expect in "$CASES"/*.expect; do
  name=$(basename "$expect" .expect)
  lpf=constraints/marsala.lpf
  doc=doc/pinout.rst
  [ -f "$CASES/$name.lpf" ] && lpf="$CASES/$name.lpf"
  [ -f "$CASES/$name.rst" ] && doc="$CASES/$name.rst"
  output=$($CHECK --lpf "$lpf" --doc "$doc" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -qF "$(cat "$expect")" <<< "$output"; then
    report pass "$name is refused"
  else
    report fail "$name is refused (exit $status)"
    echo "$output" | sed 's/^/    /'
  fi
done

echo "pinout: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 1 ]
