#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# one run.sh per test group, the known misses in tests/known_failures.txt
runners=$(ls tests/*/run.sh tests/unit/*/run.sh 2>/dev/null | sort)
if [ -z "$runners" ]; then
  echo "no test found under tests/*/run.sh or tests/unit/*/run.sh"
  echo "0 passed, 1 failed"
  exit 1
fi

logs=${BUILD:-build}/tests
mkdir -p "$logs"
rm -f "$logs/groups.txt.new"

# Groups run four at a time, each with its own log.
jobs=${TEST_JOBS:-4}
for runner in $runners; do
  group=${runner#tests/}
  group=${group%/run.sh}
  log="$logs/${group//\//_}.log"
  echo "$group $log" >> "$logs/groups.txt.new"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  { bash "$runner" > "$log" 2>&1; echo "exit $?" >> "$log"; } &
done
wait
mv -f "$logs/groups.txt.new" "$logs/groups.txt"

while read -r group log; do
  echo "=== $group"
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/    /'
done < "$logs/groups.txt"

python3 scripts/test_summary.py --known tests/known_failures.txt --groups "$logs/groups.txt"
