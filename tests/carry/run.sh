#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The classifier instantiates CCU2C carry cells when SYNTHESIS is defined and uses plain
# expressions otherwise, so its unit testbench runs once more against the cell models of Yosys.
OUT="${BUILD:-build}/test_carry"
CELLS="$(yosys-config --datdir)/ecp5"
mkdir -p "$OUT"
if [ ! -f "$CELLS/cells_sim.v" ]; then
  echo "FAIL no ECP5 cell models at $CELLS"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
SOURCES="$CELLS/cells_sim.v rtl/tsn_pkg.sv rtl/common/reset_sync.sv rtl/common/counter_bank.sv rtl/classify/stream_ram.sv
         rtl/classify/stream_keys.sv ${CARRY_CLASSIFIER:-rtl/classify/classifier.sv} tests/unit/classifier/tb_classifier.sv"
# The cell models come first, so they take the place of the classifier's own port list of CCU2C.
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DSYNTHESIS -I"$CELLS" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module tb_classifier --Mdir "$OUT/obj" -o tb_classifier $SOURCES > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -rqs --include='*.cpp' "u_slice" "$OUT/obj"; then
  echo "FAIL the build has no CCU2C cell of the classifier"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
timeout 200 "$OUT/obj/tb_classifier" > "$OUT/run.log" 2>&1
code=$?
planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$OUT/run.log" | head -1)
passed=$(grep -c '^PASS ' "$OUT/run.log")
failed=$(grep -c '^FAIL ' "$OUT/run.log")
grep -E '^(PASS|FAIL) ' "$OUT/run.log"
if [ -z "$planned" ] || ! grep -qx DONE "$OUT/run.log" || [ $code -ne 0 ] \
   || [ $((passed + failed)) -ne "$planned" ]; then
  echo "FAIL testbench did not finish (exit code $code, $((passed + failed)) of ${planned:-?} cases reported)"
  failed=$((failed + 1))
fi
echo "carry: $passed passed, $failed failed"
[ $failed -eq 0 ]
