#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

PY="${PYTHON:-python3}"
CASES=tests/cases/timing
TIMING="$PY scripts/timing_report.py --lpf all=constraints/marsala.lpf --idle clk_ref,clk_tx90"
OUT="${BUILD:-build}/tests/flow"
mkdir -p "$OUT"
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1)); echo "PASS $name"
  else
    failed=$((failed + 1)); echo "FAIL $name (exit $status)"; tail -n 15 "$OUT/$name.log" | sed 's/^/    /'
  fi
}

# TIMING SUMMARY
expect pass timing-met $TIMING --committed 1 --run 1=$CASES/met
expect fail timing-missed-committed $TIMING --committed 1 --run 1=$CASES/missed --run 2=$CASES/met
expect pass timing-one-other-seed-missed $TIMING --committed 1 --run 1=$CASES/met --run 2=$CASES/missed --run 3=$CASES/met
expect fail timing-all-others-missed $TIMING --committed 1 --run 1=$CASES/met --run 2=$CASES/missed --run 3=$CASES/missed
expect fail timing-unconstrained-clock $TIMING --committed 1 --run 1=$CASES/unconstrained
expect fail timing-no-result $TIMING --committed 1 --run 1=$CASES/does-not-exist
expect pass timing-allow-fail $TIMING --committed 1 --allow-fail --run 1=$CASES/missed
# the met report with the clocks named after their global buffers
mkdir -p "$OUT/buffered"
sed -e 's/\$glbnet\$rgmii_rxc\[\([0-7]\)\]\$TRELLIS_IO_IN/rx_clk[\1]/' \
    -e 's/\$glbnet\$qspi_sck\$TRELLIS_IO_IN/qspi_sck_global/' $CASES/met/report.json > "$OUT/buffered/report.json"
expect pass timing-buffered-clocks $TIMING --committed 1 --aliases $CASES/buffered_aliases.txt --run 1=$OUT/buffered
expect fail timing-buffered-without-aliases $TIMING --committed 1 --run 1=$OUT/buffered

# HOLD SECTION OF THE ROUTING LOG
expect pass hold-none-listed $TIMING --committed 1 --hold --run 1=$CASES/hold_met
expect fail hold-violated $TIMING --committed 1 --hold --run 1=$CASES/hold_violated
expect pass hold-violated-allowed $TIMING --committed 1 --hold --allow-fail --run 1=$CASES/hold_violated
expect fail hold-no-log $TIMING --committed 1 --hold --allow-fail --run 1=$CASES/met
expect fail hold-no-summary $TIMING --committed 1 --hold --allow-fail --run 1=$CASES/hold_no_summary
expect fail hold-count-unparsed $TIMING --committed 1 --hold --allow-fail --run 1=$CASES/hold_unparsed
expect fail hold-scaled-requirement $TIMING --committed 1 --hold --allow-fail --run 1=$CASES/hold_scaled

# QSPI PIN TIMING
PINS="$PY scripts/pin_timing.py --assumed 9.0"
PIN_PADS=(--pad 'g_qspi[0].u_pad' --pad 'g_qspi[1].u_pad' --pad 'g_qspi[2].u_pad' --pad 'g_qspi[3].u_pad')
expect pass pins-met $PINS --budget 14.0 "${PIN_PADS[@]}" --report $CASES/pins/routed.json
expect fail pins-rising-edge-sample $PINS --budget 4.0 "${PIN_PADS[@]}" --report $CASES/pins/routed.json
expect fail pins-pad-missing $PINS --budget 14.0 "${PIN_PADS[@]}" --report $CASES/pins/pad_missing.json
expect fail pins-pad-from-logic $PINS --budget 14.0 "${PIN_PADS[@]}" --report $CASES/pins/pad_from_logic.json
expect fail pins-no-detail $PINS --budget 14.0 "${PIN_PADS[@]}" --report $CASES/pins/no_detail.json
expect fail pins-no-report $PINS --budget 14.0 "${PIN_PADS[@]}" --report $CASES/pins/does-not-exist.json

# GLOBAL NETWORK PLAN
GLB=tests/cases/globals
GLB_OUT="$OUT/globals"
prepare() {
  local netlist=$1 table=$2
  shift 2
  $PY scripts/clock_globals.py --json "$GLB_OUT/$netlist.json" --top marsala_top --table "$GLB/$table.tsv" \
    --lpf constraints/marsala.lpf --out "$GLB_OUT/$netlist-$table.json" "$@"
}
routed_log() {
  $PY scripts/clock_globals.py --json "$GLB_OUT/good.json" --top marsala_top --log "$GLB/$1.log"
}
replay() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/marsala.lpf --no-promote-globals \
    --json "$GLB_OUT/$1" --run flow/pack_check.py
}
expect pass globals-netlists $PY $GLB/make_netlists.py "$GLB_OUT"
expect pass globals-good prepare good sites
expect fail globals-site-off-route prepare good wrong_site
expect fail globals-wrong-source prepare good wrong_source
expect fail globals-logic-buffer-pin-source prepare good logic_buffer_pin_source
expect fail globals-logic-buffer-without-site prepare good logic_buffer_without_site
expect fail globals-shared-fabric-entry prepare good shared_entry
expect fail globals-too-many-logic-buffers prepare too_many_logic_buffers sites
expect fail globals-pin-buffer-without-site prepare pin_buffer_without_site sites
expect pass globals-log-routed routed_log routed
expect fail globals-log-one-left-off routed_log one_left_off
expect fail globals-log-shared-network routed_log shared_network
expect pass globals-buffered-net prepare good buffered_net --reset-tree-loads 2
expect fail globals-stale-net-row prepare good buffered_net --reset-tree-loads 3
expect fail globals-reset-tree-without-row prepare good sites --reset-tree-loads 2
expect fail globals-unknown-net prepare good unknown_net
expect fail globals-buffered-net-without-cib prepare good buffered_net_without_cib --reset-tree-loads 2
expect fail globals-clock-without-own-name prepare clock_without_own_name sites
expect pass globals-unbuffered-prepared prepare unbuffered_clock sites
expect pass globals-replay-good replay good-sites.json
expect pass globals-replay-buffered-net replay good-buffered_net.json
expect fail globals-replay-unbuffered-clock replay unbuffered_clock-sites.json

# FLOW SETTINGS
expect pass flow-settings $PY scripts/check_flow.py

# TEST RUNNER WITHOUT TESTS
empty="$OUT/empty-tree"
rm -rf "$empty"
mkdir -p "$empty/tests"
cp tests/run_all.sh "$empty/tests/"
expect fail run-all-without-tests bash "$empty/tests/run_all.sh"

echo "flow: $passed passed, $failed failed"
[ $failed -eq 0 ]
