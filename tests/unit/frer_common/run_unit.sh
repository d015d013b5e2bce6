#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

UNIT=$1
shift
OUT="${BUILD:-build}/test_$UNIT"
RTL="${FRER_RTL:-rtl/frer}"
mkdir -p "$OUT"

# BUILD
# X from a block RAM model gets a random value, so a read of a word being written is not
# quietly 0.
SOURCES="rtl/tsn_pkg.sv rtl/common/*.sv $RTL/frer_pkg.sv $RTL/$UNIT.sv tests/unit/$UNIT/tb_$UNIT.sv"

if ! timeout 600 verilator --binary --timing --assert --x-assign unique -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --timescale-override 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     +incdir+tests/unit/frer_common --top-module "tb_$UNIT" --Mdir "$OUT/obj" -o "tb_$UNIT" $SOURCES \
     > "$OUT/build.log" 2>&1; then
  echo "FAIL build"
  grep -m 20 -E "%Error" "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
# The unit's own assertions are charged to the case in which they fire instead of ending
# the run.
timeout 600 "$OUT/obj/tb_$UNIT" +verilator+error+limit+100000 +verilator+rand+reset+2 +verilator+seed+7 "$@" \
  > "$OUT/run.log" 2>&1
code=$?

awk -f tests/unit/frer_common/cases.awk "$OUT/run.log" > "$OUT/cases.log"
planned=$(sed -n 's/^PLAN \([0-9]*\)$/\1/p' "$OUT/run.log" | head -1)
passed=$(grep -c '^PASS ' "$OUT/cases.log")
failed=$(grep -c '^FAIL ' "$OUT/cases.log")
cat "$OUT/cases.log"

# a crash, a time-out, an assertion outside a case or a missing case is a failure
if grep -q '^STRAY' "$OUT/cases.log"; then
  echo "FAIL assertions of the unit fired outside any case"
  failed=$((failed + 1))
fi
if [ -z "$planned" ] || ! grep -qx DONE "$OUT/run.log" || [ $code -ne 0 ] \
   || [ $((passed + failed)) -lt "$planned" ]; then
  echo "FAIL testbench did not finish (exit code $code, $((passed + failed)) of ${planned:-?} cases reported)"
  tail -5 "$OUT/run.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

[ $failed -gt 0 ] && echo "details in $OUT/run.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
