#!/bin/bash
cd "$(dirname "$0")/../.."
cases=tests/cases/wiring_check
failed=0
total=0

expect() {
  local want=$1 eco=$2 moved=$3
  local args=(--base "$cases/base.def" --eco "$cases/$eco")
  [ -n "$moved" ] && args+=(--moved "$cases/$moved")
  local out
  out=$(python3 scripts/wiring_check.py "${args[@]}" 2>&1)
  local status=$?
  local got=FAIL
  [ $status -eq 0 ] && got=PASS
  total=$((total + 1))
  if [ "$got" = "$want" ] && echo "$out" | tail -1 | grep -q "^WIRING $want"; then
    echo "ok   $eco ${moved:-(no moved list)}: $(echo "$out" | tail -1)"
  else
    failed=$((failed + 1))
    echo "MISS $eco ${moved:-(no moved list)}: expected $want, got $got: $(echo "$out" | tail -1)"
  fi
}

expect PASS eco_good.def ""
expect PASS eco_signal_moved.def moved_a.txt
expect FAIL eco_signal_moved.def ""
expect FAIL eco_clock_moved.def ""
expect FAIL eco_clock_moved.def moved_clk.txt
expect FAIL eco_supply_changed.def ""
expect FAIL eco_good.def moved_a.txt
expect FAIL eco_signal_moved.def moved_no_reason.txt
expect FAIL eco_truncated.def ""

if [ $failed -eq 0 ]; then
  echo "wiring_check: PASS $total cases"
else
  echo "wiring_check: FAIL $failed of $total cases"
  exit 1
fi
