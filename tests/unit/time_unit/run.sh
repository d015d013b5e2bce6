#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_time/${TIME_OUT_NAME:-time_unit}"
RTL="${TIME_RTL:-rtl/time}"
TB="${TIME_TB:-tests/unit/time_unit/tb_time_unit.sv}"
mkdir -p "$OUT"

# BUILD
# packages ahead of the modules that import them
UNIT_FILES="$(ls $RTL/*_pkg.sv 2>/dev/null) $(ls $RTL/*.sv | grep -v '_pkg\.sv$')"
SOURCES="rtl/tsn_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv
  rtl/common/async_fifo.sv $UNIT_FILES $TB"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale-override 1ns/1ps --unroll-count 4 \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_time_unit --Mdir "$OUT/obj" -o tb_time_unit $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# The PTP clock alone, against its own model of time
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale-override 1ns/1ps \
     --top-module tb_ptp_clock --Mdir "$OUT/obj_clock" -o tb_ptp_clock \
     $RTL/ptp_clock.sv tests/unit/time_unit/tb_ptp_clock.sv > "$OUT/build_clock.log" 2>&1; then
  echo "FAIL build of tb_ptp_clock"
  grep -m 20 -E "%Error" "$OUT/build_clock.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
# The PPS case and the late sweep release run beside the rest, one core each.
timeout 300 "$OUT/obj/tb_time_unit" > "$OUT/run.log" 2>&1 &
main_pid=$!
timeout 300 "$OUT/obj/tb_time_unit" +pps > "$OUT/run_pps.log" 2>&1 &
pps_pid=$!
timeout 300 "$OUT/obj/tb_time_unit" +late_sweep > "$OUT/run_late_sweep.log" 2>&1 &
late_pid=$!
timeout 300 "$OUT/obj_clock/tb_ptp_clock" > "$OUT/run_clock.log" 2>&1
clock_code=$?
wait $main_pid
main_code=$?
wait $pps_pid
pps_code=$?
wait $late_pid
late_code=$?

passed=0
failed=0

# a crash, a time-out or a missing case is a failure
check_log() {
  local log=$1 code=$2 planned done_here pass_here fail_here
  planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$log" | head -1)
  pass_here=$(grep -c '^PASS ' "$log")
  fail_here=$(grep -c '^FAIL ' "$log")
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + pass_here))
  failed=$((failed + fail_here))
  if [ -z "$planned" ] || ! grep -qx DONE "$log" || [ "$code" -ne 0 ] \
     || [ $((pass_here + fail_here)) -ne "$planned" ]; then
    echo "FAIL testbench did not finish (exit code $code, $((pass_here + fail_here)) of ${planned:-?} cases reported in $log)"
    tail -5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

check_log "$OUT/run.log" $main_code
check_log "$OUT/run_pps.log" $pps_code
check_log "$OUT/run_late_sweep.log" $late_code
check_log "$OUT/run_clock.log" $clock_code

[ $failed -gt 0 ] && echo "details in $OUT/run.log, $OUT/run_pps.log, $OUT/run_late_sweep.log and $OUT/run_clock.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
