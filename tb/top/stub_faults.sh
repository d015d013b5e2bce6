#!/usr/bin/env bash
# The loop stand-in must pass clean and fail with each of its planted faults.
set -u
binary=$1
logs=$2
mkdir -p "$logs"

passed=0
failed=0
for fault in 0 1 2 3 4; do
  log="$logs/fault$fault.log"
  "$binary" +scenario=stub_loop +stub_fault=$fault > "$log" 2>&1
  status=$?
  if [[ $fault -eq 0 ]]; then
    want="PASS"
  else
    want="FAIL"
  fi
  if grep -q "^RESULT stub_loop $want" "$log" && { [[ $want == PASS && $status -eq 0 ]] || [[ $want == FAIL && $status -ne 0 ]]; }; then
    echo "ok   fault $fault: $want $(grep -m1 ERROR "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "bad  fault $fault: expected $want, exit $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
