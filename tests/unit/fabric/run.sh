#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_fabric"
RTL="${FABRIC_RTL:-rtl/fabric}"
mkdir -p "$OUT"

passed=0
failed=0

# Each testbench is built, run and counted alone. A failed build, a crash, a
# time-out or a missing case counts as a failure.
for bench in tb_fabric tb_sweep tb_join; do
  # BUILD
  sources="rtl/tsn_pkg.sv rtl/common/*.sv $RTL/*.sv tests/unit/fabric/$bench.sv"
  if ! timeout 300 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module "$bench" --Mdir "$OUT/obj_$bench" -o "$bench" $sources > "$OUT/build_$bench.log" 2>&1; then
    echo "FAIL build of $bench"
    grep -m 20 -E "%Error" "$OUT/build_$bench.log" | sed 's/^/    /'
    failed=$((failed + 1))
    continue
  fi

  # RUN
  log="$OUT/run_$bench.log"
  timeout 300 "$OUT/obj_$bench/$bench" > "$log" 2>&1
  code=$?

  planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$log" | head -1)
  bench_passed=$(grep -c '^PASS ' "$log")
  bench_failed=$(grep -c '^FAIL ' "$log")
  grep -E '^(PASS|FAIL) ' "$log"

  if [ -z "$planned" ] || ! grep -qx DONE "$log" || [ $code -ne 0 ] \
     || [ $((bench_passed + bench_failed)) -ne "$planned" ]; then
    echo "FAIL $bench did not finish (exit code $code, $((bench_passed + bench_failed)) of ${planned:-?} cases reported)"
    tail -5 "$log" | sed 's/^/    /'
    bench_failed=$((bench_failed + 1))
  fi
  [ $bench_failed -gt 0 ] && echo "details in $log"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
