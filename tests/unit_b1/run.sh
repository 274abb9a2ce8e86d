#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/build/b1/src/rtl}
out=$root/build/unit_b1
tests=$root/tests/unit_b1
icg=$root/tb/models/ICGx2_ASAP7_75t_R.sv
mutant=""
seed=1
beats=200000

cannot_run() {
  echo "unit_b1: FAIL cannot run: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --mutant) [ $# -ge 2 ] || cannot_run "--mutant needs a patch"; mutant=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; out=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || cannot_run "--seed needs a number"; seed=$2; shift 2 ;;
    --beats) [ $# -ge 2 ] || cannot_run "--beats needs a number"; beats=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done

# sources
[ -d "$rtl" ] || cannot_run "no B1 RTL in $rtl (make b1-source writes it)"
for file in nbu_quant.sv nbu_fp_quantize.sv nbu_clock_gate.sv; do
  [ -f "$rtl/$file" ] || cannot_run "no $file in $rtl"
done
[ -f "$icg" ] || cannot_run "no clock gate model $icg"
grep -Eq 'output +logic +nonfinite' "$rtl/nbu_quant.sv" || cannot_run "$rtl/nbu_quant.sv has no nonfinite output, so it is not B1"
mkdir -p "$out" || cannot_run "no build folder $out"

if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || cannot_run "no patch $mutant"
  copy=$out/mutant
  rm -rf "$copy"
  mkdir -p "$copy" && cp -r "$rtl" "$copy/rtl" || cannot_run "$rtl not copied"
  patch --quiet --batch -p1 -d "$copy" < "$mutant" > "$out/mutant.patch.log" 2>&1 \
    || cannot_run "$mutant does not apply, see $out/mutant.patch.log"
  rtl=$copy/rtl
fi

sources="$tests/quant_b1_top.sv $rtl/nbu_quant.sv $rtl/nbu_fp_quantize.sv $rtl/nbu_clock_gate.sv $icg"
lane_counts="2 4"

build() {
  local lanes=$1
  rm -rf "$out/lanes$lanes"
  verilator --cc --exe --build -j 1 --assert -Wall -Wno-fatal --top-module quant_b1_top -GLANES="$lanes" \
    -Mdir "$out/lanes$lanes" -CFLAGS "-O1 -std=c++17 -DLANES=$lanes -I$root/tests/unit" \
    $sources "$tests/quant_b1_test.cpp" > "$out/lanes$lanes.build.log" 2>&1
}

# both builds side by side, one thread each
for lanes in $lane_counts; do
  build "$lanes" &
done
wait

passed=0
failed=0
for lanes in $lane_counts; do
  binary=$out/lanes$lanes/Vquant_b1_top
  log=$out/lanes$lanes.log
  if [ ! -x "$binary" ]; then
    echo "unit_b1 lanes=$lanes: FAIL build failed, see $out/lanes$lanes.build.log"
    failed=$((failed + 1))
    continue
  fi
  warnings=$(grep -c '^%Warning' "$out/lanes$lanes.build.log")

  timeout 120 "$binary" "$beats" "$seed" > "$log" 2>&1
  status=$?
  result=$(grep "^unit_b1 lanes=$lanes: \(PASS\|FAIL\) " "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "${result#unit_b1 lanes=$lanes: PASS }" != "$result" ]; then
    echo "$result, $warnings lint warnings"
    passed=$((passed + 1))
    continue
  fi

  # a crash, an assertion or a time-out leaves no result line of its own
  grep -v "^unit_b1 lanes=$lanes: \(PASS\|FAIL\) " "$log" | head -n 24
  if [ -n "$result" ]; then
    echo "$result"
  elif [ "$status" -eq 124 ]; then
    echo "unit_b1 lanes=$lanes: FAIL timed out, see $log"
  else
    echo "unit_b1 lanes=$lanes: FAIL no result (exit $status), see $log"
  fi
  failed=$((failed + 1))
done

echo "unit_b1: $passed passed, $failed failed${mutant:+ with $mutant}"
[ "$failed" -eq 0 ]
