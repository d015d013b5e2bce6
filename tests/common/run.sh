#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

OUT="${BUILD:-build}/tests/common"
mkdir -p "$OUT"
SOURCES="rtl/common/sync_bit.sv rtl/common/async_fifo.sv"
passed=0
failed=0

report() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); echo "PASS $2"; else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# LINT
if verilator --lint-only -Wall --top-module async_fifo $SOURCES > "$OUT/lint.log" 2>&1; then
  report pass "async_fifo lint"
else
  report fail "async_fifo lint"
  sed 's/^/    /' "$OUT/lint.log" | head -20
fi

# ASYNC_FIFO TESTBENCH
if iverilog -g2012 -o "$OUT/tb_async_fifo.vvp" -s tb_async_fifo $SOURCES tests/common/tb_async_fifo.sv \
     > "$OUT/tb_async_fifo.build.log" 2>&1 \
   && timeout 300 vvp -n "$OUT/tb_async_fifo.vvp" > "$OUT/tb_async_fifo.log" 2>&1 \
   && grep -qx "tb_async_fifo: PASS" "$OUT/tb_async_fifo.log"; then
  report pass "async_fifo testbench"
else
  report fail "async_fifo testbench"
  cat "$OUT/tb_async_fifo.build.log" "$OUT/tb_async_fifo.log" 2>/dev/null | tail -25 | sed 's/^/    /'
fi

echo "common: $passed passed, $failed failed"
[ $failed -eq 0 ]
