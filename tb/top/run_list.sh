#!/usr/bin/env bash
# Runs every scenario of a list with one binary and counts the results.
set -u
binary=$1
list=$2
logs=$3
mkdir -p "$logs"

# Scenarios run LIST_JOBS at a time, each with its own log and result file. A run reads
# /dev/null, because the loop's standard input is the list.
jobs=${LIST_JOBS:-4}
names=()
while read -r name seed; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  names+=("$name")
  log="$logs/$name.log"
  result="$logs/$name.result"
  rm -f "$result"
  if [[ ! -x "$binary" ]]; then
    echo "FAIL $name (no simulation binary)" > "$result"
    continue
  fi
  args=(+scenario="$name" +seed="${seed:-1}")
  [[ -n "${FULL:-}" ]] && args+=(+full=1)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  {
    timeout "${SCENARIO_TIMEOUT:-3600}" "$binary" "${args[@]}" < /dev/null > "$log" 2>&1
    status=$?
    if [[ $status -eq 0 ]] && grep -q "^RESULT $name PASS" "$log"; then
      echo "PASS $name" > "$result"
    else
      reason=$(grep -m1 "ERROR\|%Error\|%Fatal" "$log" || true)
      [[ $status -eq 124 ]] && reason="timed out"
      {
        echo "FAIL $name (exit $status) ${reason}"
        # Every failed check on a line of its own, for scripts/test_summary.py. The host model's
        # stop after a failed RESULT line is how every failed run ends, so it is left out.
        sed "/^RESULT $name /q" "$log" | grep -E "^  ERROR |^  \.\.\. [0-9]+ errors in all|%Error|%Fatal" | sed 's/^ */    /'
        [[ $status -eq 124 ]] && echo "    timed out"
        grep -q "^RESULT $name " "$log" || echo "    no RESULT line"
      } > "$result"
    fi
  } &
done < "$list"
wait

passed=0
failed=0
for name in "${names[@]}"; do
  result="$logs/$name.result"
  if [[ -f "$result" ]] && grep -q "^PASS " "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if [[ -f "$result" ]]; then cat "$result"; else echo "FAIL $name (no result)"; fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
