#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_buffer_freelist"
RTL="${BUFFER_RTL:-rtl/buffer}"
mkdir -p "$OUT"

# BUILD
SOURCES="rtl/tsn_pkg.sv $RTL/buffer_freelist.sv tests/unit/buffer_freelist/tb_buffer_freelist.sv"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale-override 1ns/1ps \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_buffer_freelist --Mdir "$OUT/obj" -o tb_buffer_freelist $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
# The free list's own assertions are reported and counted instead of ending the run, so
# that every case still reports.
timeout 100 "$OUT/obj/tb_buffer_freelist" +verilator+error+limit+100000 "$@" > "$OUT/run.log" 2>&1
code=$?

planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$OUT/run.log" | head -1)
passed=$(grep -c '^PASS ' "$OUT/run.log")
failed=$(grep -c '^FAIL ' "$OUT/run.log")
asserts=$(grep -c '%Error' "$OUT/run.log")
grep -E '^(PASS|FAIL) |^    ' "$OUT/run.log"

# a crash, a time-out, an assertion in the unit or a missing case is a failure
if [ "$asserts" -gt 0 ]; then
  echo "FAIL assertions of the free list fired $asserts times"
  grep -m 5 '%Error' "$OUT/run.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi
if [ -z "$planned" ] || ! grep -qx DONE "$OUT/run.log" || [ $code -ne 0 ] \
   || [ $((passed + failed)) -lt "$planned" ]; then
  echo "FAIL testbench did not finish (exit code $code, $(grep -c -E '^(PASS|FAIL) ' "$OUT/run.log") of ${planned:-?} cases reported)"
  tail -5 "$OUT/run.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

[ $failed -gt 0 ] && echo "details in $OUT/run.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
