#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
limit=300
threads=${MODEL_THREADS:-2}
status=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL tools: $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || { echo "FAIL output directory $out"; exit 1; }

# check NAME SOURCE EXPECT, EXPECT is pass or fail
check() {
  local name=$1 source=$2 expect=$3
  local log=$out/$name.log

  if ! rumur --threads $threads --deadlock-detection stuck "$source" -o "$out/$name.c" >"$log" 2>&1; then
    echo "FAIL $name: rumur did not generate the verifier"
    return 1
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    return 1
  fi

  local start=$SECONDS
  timeout $limit "$out/$name" >"$log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1 | awk '{print $1}')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log"
    return 1
  fi

  if grep -q "No error found" "$log" && [ $rc -eq 0 ]; then
    if [ "$expect" = pass ]; then
      echo "PASS $name: no error, $states states, $took s"
      return 0
    fi
    echo "FAIL $name: broken variant passed ($states states)"
    return 1
  fi

  local what
  what=$(grep -m1 -E 'Assertion failed|invariant .* failed|read of undefined|liveness|deadlock' "$log" | sed 's/^[[:space:]]*//')
  if [ "$expect" = fail ] && [ -n "$what" ]; then
    echo "PASS $name: broken variant fails after $states states: $what"
    return 0
  fi
  echo "FAIL $name: ${what:-unrecognised verifier output, see $log}"
  return 1
}

shopt -s nullglob
models=("$here"/*.m)
if [ ${#models[@]} -eq 0 ]; then
  echo "FAIL no models in $here"
  exit 1
fi

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  check "$name" "$model" pass || status=1

  if ! grep -qE '^[[:space:]]*VARIANT[[:space:]]*:[[:space:]]*0;' "$model"; then
    echo "FAIL $name: no VARIANT constant to break"
    status=1
    continue
  fi

  # every variant that the model tests for must fail
  variants=$(grep -oE 'VARIANT[[:space:]]*!?=[[:space:]]*[1-9][0-9]*' "$model" | grep -oE '[0-9]+$' | sort -un)
  if [ -z "$variants" ]; then
    echo "FAIL $name: VARIANT is never tested"
    status=1
    continue
  fi
  for k in $variants; do
    sed -E "s/^([[:space:]]*VARIANT[[:space:]]*:[[:space:]]*)0;/\1$k;/" "$model" >"$out/${name}_variant$k.m"
    check "${name}_variant$k" "$out/${name}_variant$k.m" fail || status=1
  done
done

exit $status
