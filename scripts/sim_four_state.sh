#!/bin/sh
set -u

out=${SIM_OUT:-build/checks/four_state}
fault=${SIM_FAULT:-}
limit=${SIM_TIMEOUT:-900}
mkdir -p "$out"

fail() {
  echo "  FAIL  $1"
  echo "sim_four_state: FAIL ($1)"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
rtl=${SIM_RTL:-rtl}
test -f "$rtl/dmdn_pkg.sv" || fail "no $rtl/dmdn_pkg.sv"

# COMPILE
sources="$rtl/dmdn_pkg.sv $(ls "$rtl"/*.sv | grep -v "^$rtl/dmdn_pkg.sv\$") $(ls sim/*.sv) scripts/sim_four_state_tb.sv"
echo "sim_four_state: $(echo $sources | wc -w) files"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s sim_four_state_tb $sources >"$out/compile.log" 2>&1; then
  grep -E ': (error|sorry)|internal error|^error|^sorry' "$out/compile.log" | head -20 | while IFS= read -r line; do
    echo "  icarus: $line"
    file=$(echo "$line" | cut -d: -f1)
    number=$(echo "$line" | cut -d: -f2)
    if [ -f "$file" ] && [ "$number" -eq "$number" ] 2>/dev/null; then
      echo "    $file:$number: $(sed -n "${number}p" "$file" | sed 's/^ *//')"
    fi
  done
  fail "Icarus cannot compile the RTL, see $out/compile.log"
fi

# RUN
plusargs=""
if [ -n "$fault" ]; then
  plusargs="+fault_$fault"
fi
timeout "$limit" vvp -n "$out/four_state.vvp" $plusargs >"$out/run.log" 2>&1
status=$?
grep -E '^  (FAIL|note|planted)' "$out/run.log"
assertions=$(grep -c '^ERROR:' "$out/run.log")
if [ "$assertions" -gt 0 ]; then
  echo "  note  assertions    $assertions RTL assertion messages, first: $(grep -m1 '^ERROR:' "$out/run.log")"
fi
test $status -eq 124 && fail "time-out after $limit s"
result=$(grep '^FOUR_STATE_RESULT' "$out/run.log")
case "$result" in
  "FOUR_STATE_RESULT PASS "*)
    echo "sim_four_state: PASS (${result##* } core cycles with every control output known)"
    exit 0 ;;
  "FOUR_STATE_RESULT FAIL "*)
    echo "sim_four_state: FAIL (${result##* } problems)"
    exit 1 ;;
  *)
    tail -5 "$out/run.log"
    fail "the simulation ended without a result (exit $status), see $out/run.log" ;;
esac
