#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_classifier"
RTL="${CLASSIFIER_RTL:-rtl/classify}"
mkdir -p "$OUT"

# BUILD
SOURCES="rtl/tsn_pkg.sv rtl/common/reset_sync.sv rtl/common/counter_bank.sv $RTL/stream_ram.sv $RTL/stream_keys.sv $RTL/classifier.sv tests/unit/classifier/tb_classifier.sv"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_classifier --Mdir "$OUT/obj" -o tb_classifier $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
timeout 100 "$OUT/obj/tb_classifier" > "$OUT/run.log" 2>&1
code=$?

planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$OUT/run.log" | head -1)
passed=$(grep -c '^PASS ' "$OUT/run.log")
failed=$(grep -c '^FAIL ' "$OUT/run.log")
grep -E '^(PASS|FAIL) ' "$OUT/run.log"

# a crash, a time-out or a missing case is a failure
if [ -z "$planned" ] || ! grep -qx DONE "$OUT/run.log" || [ $code -ne 0 ] \
   || [ $((passed + failed)) -ne "$planned" ]; then
  echo "FAIL testbench did not finish (exit code $code, $((passed + failed)) of ${planned:-?} cases reported)"
  tail -5 "$OUT/run.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

[ $failed -gt 0 ] && echo "details in $OUT/run.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
