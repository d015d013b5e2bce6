#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

OUT="${BUILD:-build}/tests/prims"
mkdir -p "$OUT"

if iverilog -g2012 -o "$OUT/tb_prims.vvp" -s tb_prims sim/prims/*.sv tests/prims/tb_prims.sv > "$OUT/build.log" 2>&1 \
   && timeout 120 vvp -n "$OUT/tb_prims.vvp" > "$OUT/tb_prims.log" 2>&1 \
   && grep -qx "tb_prims: PASS" "$OUT/tb_prims.log"; then
  echo "PASS primitive models"
  echo "prims: 1 passed, 0 failed"
else
  echo "FAIL primitive models"
  cat "$OUT/build.log" "$OUT/tb_prims.log" 2>/dev/null | tail -20 | sed 's/^/    /'
  echo "prims: 0 passed, 1 failed"
  exit 1
fi
