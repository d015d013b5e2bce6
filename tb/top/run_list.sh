#!/usr/bin/env bash
# Runs every scenario of a list with one binary and counts the results.
set -u
binary=$1
list=$2
logs=$3
mkdir -p "$logs"

passed=0
failed=0
while read -r name seed; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  log="$logs/$name.log"
  args=(+scenario="$name" +seed="${seed:-1}")
  [[ -n "${FULL:-}" ]] && args+=(+full=1)
  if [[ ! -x "$binary" ]]; then
    echo "FAIL $name (no simulation binary)"
    failed=$((failed + 1))
    continue
  fi
  timeout "${SCENARIO_TIMEOUT:-3600}" "$binary" "${args[@]}" > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && grep -q "^RESULT $name PASS" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    reason=$(grep -m1 "ERROR\|%Error\|%Fatal" "$log" || true)
    [[ $status -eq 124 ]] && reason="timed out"
    echo "FAIL $name (exit $status) ${reason}"
    # Every failed check on a line of its own, for scripts/test_summary.py. The host model's
    # stop after a failed RESULT line is how every failed run ends, so it is left out.
    sed "/^RESULT $name /q" "$log" | grep -E "^  ERROR |^  \.\.\. [0-9]+ errors in all|%Error|%Fatal" | sed 's/^ */    /'
    [[ $status -eq 124 ]] && echo "    timed out"
    grep -q "^RESULT $name " "$log" || echo "    no RESULT line"
    failed=$((failed + 1))
  fi
done < "$list"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
