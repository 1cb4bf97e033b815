#!/bin/sh
set -u

check=${1:?which check: clock, scan_shift or four_state}
shift
out=build/checks/selftest
mkdir -p "$out"

# Runs a check with a planted fault and passes only if it fails on the expected items.
expect_failure() {
  log=$out/$1.log
  shift
  items=$1
  shift
  "$@" >"$log" 2>&1
  status=$?
  missing=""
  for item in $items; do
    grep -q "^  FAIL  $item" "$log" || missing="$missing $item"
  done
  if grep -qE "FAIL  crash|cannot run" "$log"; then
    missing="$missing (the check crashed)"
  fi
  if [ $status -eq 0 ] || [ -n "$missing" ]; then
    grep -E "FAIL|PASS|planted" "$log" | tail -20
    echo "check_selftest $check: FAIL (exit $status, not flagged:$missing; see $log)"
    exit 1
  fi
  grep -E "planted|^  FAIL" "$log" | cut -c1-160
  echo "check_selftest $check: PASS (exit $status on the planted fault, flagged: $items)"
}

case $check in
  clock)
    # Two sessions, as make check-clock runs them: SS with every item, TT
    # with the clock slew alone.
    CHECK_FAULT="latency slvt slew" expect_failure clock "latency_core_clk latency_cfg_clk slvt_share clock_slew_slow" \
      openroad -exit -no_splash -no_init -threads 4 scripts/check_clock.tcl
    CHECK_FAULT="slew" CHECK_CORNER=TT CHECK_ITEMS=slew expect_failure clock_tt "clock_slew" \
      openroad -exit -no_splash -no_init -threads 4 scripts/check_clock.tcl ;;
  scan_shift)
    expect_failure scan_shift "chain_" \
      python3 scripts/sim_scan_shift.py --out $out/scan_shift --fault se_tied "$@" ;;
  four_state)
    SIM_FAULT=no_reset SIM_OUT=$out/four_state expect_failure four_state "s_pix_ready m_pix_valid s_axi_awready" \
      scripts/sim_four_state.sh ;;
  *)
    echo "check_selftest: no check named $check"
    exit 1 ;;
esac
