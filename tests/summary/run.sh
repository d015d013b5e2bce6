#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

OUT="${BUILD:-build}/test_summary"
SCRIPT="${SUMMARY_SCRIPT:-scripts/test_summary.py}"
mkdir -p "$OUT"
passed=0
failed=0

# Each case holds a known-failures list, one log per group (the file name is the group) and,
# in expect, the exit code followed by lines that the output must contain.
for dir in tests/cases/summary/*; do
  [ -d "$dir" ] || continue
  name=$(basename "$dir")
  : > "$OUT/$name.groups"
  for log in "$dir"/*.log; do
    echo "$(basename "$log" .log) $log" >> "$OUT/$name.groups"
  done

  python3 "$SCRIPT" --known "$dir/known.txt" --groups "$OUT/$name.groups" > "$OUT/$name.out" 2>&1
  code=$?

  reason=""
  want_code=$(head -n 1 "$dir/expect")
  [ "$code" = "$want_code" ] || reason="exit code $code, expected $want_code"
  while IFS= read -r line; do
    grep -qxF -- "$line" "$OUT/$name.out" || reason="${reason:+$reason; }missing line: $line"
  done < <(tail -n +2 "$dir/expect")

  if [ -z "$reason" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    echo "    $reason"
    sed 's/^/    > /' "$OUT/$name.out" | head -n 8
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no case found under tests/cases/summary"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
