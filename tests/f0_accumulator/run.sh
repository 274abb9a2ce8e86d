#!/bin/bash
# usage: tests/f0_accumulator/run.sh [--source DIR] [--build DIR] [--mutant PATCH]
# Directed unit test of F0's gradient accumulator and dw output (see
# README.rst). --source takes the folder that holds rtl/ and tb/ of F0's copy
# (make f0-source), build/f0/src by default. --mutant applies PATCH to a copy
# of its rtl/ in the build folder and passes only when at least one run fails.
set -u
cd "$(dirname "$0")/../.."

name="F0 ACCUMULATOR"
source=build/f0/src
build=build/f0_accumulator
mutant=""

fail() {
  echo "$name: FAIL $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --source) [ $# -ge 2 ] || fail "cannot run: --source needs a folder"; source=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "cannot run: --build needs a folder"; build=$2; shift 2 ;;
    --mutant) [ $# -ge 2 ] || fail "cannot run: --mutant needs a patch"; mutant=$2; shift 2 ;;
    *) fail "cannot run: unknown argument $1" ;;
  esac
done
source=${source%/}
mkdir -p "$build" || fail "cannot run: no build folder $build"

# simulator command line from the make include, unless the caller gives it
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(printf '$(info $(SIMULATE))\nshow: ; @:\n' \
    | make -s --no-print-directory -f tools/tools.mk -f - show 2>/dev/null)
fi
[ -n "${SIMULATE// /}" ] || fail "cannot run: tools/tools.mk defines no SIMULATE"

# F0's accumulator, its wrapper and the memory model of F0's copy
for file in rtl/nbu_grad_acc.sv rtl/nbu_sram_256x256.sv rtl/nbu_dw_out.sv tb/models/fakeram7_256x256.sv \
            tb/models/ICGx2_ASAP7_75t_R.sv; do
  [ -f "$source/$file" ] || fail "cannot run: no $file in $source (make f0-source writes F0's copy)"
done
grep -q 'nbu_sram_256x256 u_bank' "$source/rtl/nbu_grad_acc.sv" \
  || fail "cannot run: $source/rtl/nbu_grad_acc.sv has no nbu_sram_256x256 banks"
rtl=$source/rtl
sim_dir=$build
if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || fail "cannot run: no patch $mutant"
  sim_dir=$build/mutant
  rm -rf "$sim_dir/rtl"
  mkdir -p "$sim_dir" && cp -r "$source/rtl" "$sim_dir/rtl" || fail "cannot run: $source/rtl not copied"
  patch --quiet --batch -p1 -d "$sim_dir" < "$mutant" > "$sim_dir/patch.log" 2>&1 \
    || fail "cannot run: $mutant does not apply, see $sim_dir/patch.log"
  rtl=$sim_dir/rtl
fi

{
  echo tests/f0_accumulator/f0_acc_tb.sv
  echo "-y $rtl"
  echo "+libext+.sv"
  echo "$source/tb/models/fakeram7_256x256.sv"
  echo "$source/tb/models/ICGx2_ASAP7_75t_R.sv"
} > "$sim_dir/files.f"

runs=(
  "+scenario=full_speed"
  "+scenario=half_gaps"
  "+scenario=dw_stalls"
  "+scenario=catch_up"
  "+scenario=random +seed=1"
  "+scenario=random +seed=2"
)

wrapper_message="nbu_sram_256x256: read and write requested in one cycle"
passed=()
passed_runs=()
caught=()
lost=""
for args in "${runs[@]}"; do
  run=$(echo "$args" | sed 's/^+scenario=//; s/ +/,/g')
  log=$sim_dir/$run.log
  SIM_FILES=$sim_dir/files.f SIM_TOP=f0_acc_tb SIM_DIR=$sim_dir SIM_ARGS="$args" \
    timeout 600 bash -c "$SIMULATE" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "cannot run: $run timed out, see $log"
  verdict=$(grep '^F0_ACC RUN \(PASS\|FAIL\)' "$log" | tail -n 1)
  # the bench names its scenario after the verdict; the run name replaces it
  outcome=$(echo "$verdict" | sed 's/^F0_ACC RUN \(PASS\|FAIL\): [a-z_]*: //')
  errors=$(grep -c '^ERROR' "$log")
  wrapper=$(grep -c "^ERROR.*$wrapper_message" "$log")
  others=$((errors - wrapper))
  case "$verdict" in
    "F0_ACC RUN PASS: "*)
      if [ "$errors" -eq 0 ] && [ $status -eq 0 ]; then
        passed+=("$run: $outcome")
        passed_runs+=("$run")
      else
        caught+=("$run: $wrapper wrapper assertion errors, $others other errors, exit $status")
      fi
      ;;
    "F0_ACC RUN FAIL: "*": cannot judge"*)
      # an assertion error is a fault whatever the cover
      [ "$errors" -gt 0 ] || fail "$run: $outcome, see $log"
      caught+=("$run: $wrapper wrapper assertion errors, $others other errors, exit $status")
      ;;
    "F0_ACC RUN FAIL: "*)
      caught+=("$run: $wrapper wrapper assertion errors, $others other errors, $outcome")
      ;;
    *)
      if [ "$errors" -gt 0 ]; then
        caught+=("$run: $wrapper wrapper assertion errors, $others other errors, no verdict (exit $status)")
      else
        fail "cannot run: no verdict in $run (exit $status), see $log"
      fi
      ;;
  esac
  if [ "$run" = full_speed ]; then
    lost=$(grep '^F0_ACC RUN PASS' "$log" | sed -n 's/.*, \([0-9]*\) interlock-held cycles, \([0-9]*\) drain reads held, \([0-9]*\) dw bubbles.*/\1 interlock-held cycles and \3 dw bubbles at full speed/p')
  fi
done

join() {
  local text=$1
  shift
  for part in "$@"; do
    text="$text; $part"
  done
  echo "$text"
}

if [ -z "$mutant" ]; then
  [ ${#caught[@]} -eq 0 ] || fail "$(join "${caught[@]}")"
  [ -n "$lost" ] || fail "cannot run: no tile boundary figures in the full_speed run"
  echo "$name: PASS ${#passed[@]} runs, no assertion error, $lost; $(join "${passed[@]}")"
else
  [ ${#caught[@]} -gt 0 ] || fail "$mutant is not caught, $(join "${passed[@]}")"
  text="$mutant is caught in ${#caught[@]} of ${#runs[@]} runs, $(join "${caught[@]}")"
  [ ${#passed_runs[@]} -eq 0 ] || text="$text; not caught in ${passed_runs[*]}"
  echo "$name: PASS $text"
fi
