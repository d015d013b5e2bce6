#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
found=0

# one run.sh per test group
for runner in $(ls tests/*/run.sh tests/unit/*/run.sh 2>/dev/null | sort); do
  group=${runner#tests/}
  group=${group%/run.sh}
  found=$((found + 1))
  echo "=== $group"
  if bash "$runner"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "=== $group FAILED"
  fi
done

if [ $found -eq 0 ]; then
  echo "no test found under tests/*/run.sh"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
