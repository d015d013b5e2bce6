#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

OUT="${BUILD:-build}/test_mac/tx_port"
RTL="${MAC_RTL:-rtl/mac}"
mkdir -p "$OUT"

# BUILD
SOURCES="rtl/tsn_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv
  rtl/common/async_fifo.sv rtl/common/ram_sdp.sv rtl/common/counter_bank.sv $RTL/mac_pkg.sv $RTL/port_counters.sv $RTL/bram_fifo.sv $RTL/tx_lane.sv $RTL/tick_copy.sv $RTL/tx_mac.sv $RTL/tx_out.sv $RTL/tx_port.sv
  sim/prims/PFUMX.sv tests/unit/tx_port/tb_tx_port.sv"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale-override 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_tx_port --Mdir "$OUT/obj" -o tb_tx_port $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
timeout 110 "$OUT/obj/tb_tx_port" > "$OUT/run.log" 2>&1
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
