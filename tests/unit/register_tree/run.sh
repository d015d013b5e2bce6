#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_register_tree"
RTL="${HOST_RTL:-rtl/host}"
mkdir -p "$OUT"

# BUILD
SOURCES="rtl/tsn_pkg.sv $RTL/register_tree.sv tests/unit/register_tree/tb_register_tree.sv"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_register_tree --Mdir "$OUT/obj" -o tb_register_tree $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
timeout 100 "$OUT/obj/tb_register_tree" "$@" > "$OUT/run.log" 2>&1
code=$?

planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$OUT/run.log" | head -1)
passed=$(grep -c '^PASS ' "$OUT/run.log")
failed=$(grep -c '^FAIL ' "$OUT/run.log")
grep -E '^(PASS|FAIL) |^    ' "$OUT/run.log"

# a crash, a time-out or a missing case is a failure
if [ -z "$planned" ] || ! grep -qx DONE "$OUT/run.log" || [ $code -ne 0 ] \
   || [ $((passed + failed)) -ne "$planned" ]; then
  echo "FAIL testbench did not finish (exit code $code, $((passed + failed)) of ${planned:-?} cases reported)"
  tail -5 "$OUT/run.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

# BROKEN ADDRESS RULE
# This run moves m_addr in the cycle of m_req on purpose, and passes only when the tree's
# assertion stops it at that request's clock edge. The tree has no timescale of its own, so
# its message gives the time rounded to the nanosecond.
timeout 100 "$OUT/obj/tb_register_tree" +break_address_rule "$@" > "$OUT/break.log" 2>&1
code=$?

break_at=$(sed -n 's/^BREAK \([0-9]*\)$/\1/p' "$OUT/break.log" | head -1)
first_error=$(grep -m 1 '%Error' "$OUT/break.log")
fired_at=$(echo "$first_error" | sed -n 's/^\[\([0-9]*\)\] %Error: .*m_addr changed in the cycle of m_req.*/\1/p')

reason=""
if ! grep -qx 'PASS legal_accesses_before_break' "$OUT/break.log"; then
  reason="legal accesses before the break did not pass"
elif [ -z "$break_at" ]; then
  reason="no BREAK line"
elif [ -z "$fired_at" ]; then
  reason="the address assertion did not stop the run"
elif [ $((fired_at - break_at)) -gt 1000 ] || [ $((break_at - fired_at)) -gt 1000 ]; then
  reason="the assertion fired at $fired_at ps, the bad request was taken at $break_at ps"
elif [ $code -eq 0 ] || grep -qx DONE "$OUT/break.log"; then
  reason="the run went on after the assertion (exit code $code)"
fi

if [ -z "$reason" ]; then
  echo "PASS address_moved_with_m_req_stops"
  passed=$((passed + 1))
else
  echo "FAIL address_moved_with_m_req_stops"
  echo "    $reason"
  grep -E '^(PASS|FAIL) |^    |%Error' "$OUT/break.log" | head -8 | sed 's/^/    /'
  echo "details in $OUT/break.log"
  failed=$((failed + 1))
fi

[ $failed -gt 0 ] && echo "details in $OUT/run.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
