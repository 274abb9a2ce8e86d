#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/sram_access
mutant=""

fail() {
  echo "sram_access: FAIL $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --mutant) [ $# -ge 2 ] || fail "cannot run: --mutant needs a patch"; mutant=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "cannot run: --build needs a folder"; build=$2; shift 2 ;;
    *) fail "cannot run: unknown argument $1" ;;
  esac
done
mkdir -p "$build" || fail "cannot run: no build folder $build"

# simulator command line from the make include, unless the caller gives it
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(printf '$(info $(SIMULATE))\nshow: ; @:\n' \
    | make -s --no-print-directory -f tools/tools.mk -f - show 2>/dev/null)
fi
[ -n "${SIMULATE// /}" ] || fail "cannot run: tools/tools.mk defines no SIMULATE"

# design sources, or a patched copy of them
rtl=rtl
sim_dir=$build
if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || fail "cannot run: no patch $mutant"
  sim_dir=$build/mutant
  rm -rf "$sim_dir/rtl"
  mkdir -p "$sim_dir" && cp -r rtl "$sim_dir/rtl" || fail "cannot run: rtl/ not copied"
  patch --quiet --batch -p1 -d "$sim_dir" < "$mutant" > "$sim_dir/patch.log" 2>&1 \
    || fail "cannot run: $mutant does not apply, see $sim_dir/patch.log"
  rtl=$sim_dir/rtl
fi

{
  printf '%s\n' "$rtl"/*.sv
  cat tb/files.f
  printf '%s\n' tests/sram_access/sram_access_pkg.sv tests/sram_access/sram_access_bank.sv \
    tests/sram_access/sram_access_unit.sv tests/sram_access/sram_access_report.sv \
    tests/sram_access/sram_access_bind.sv
} > "$sim_dir/files.f"

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
)

# one simulation a run, each judged by the monitor's last line
passed=()
caught=()
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+test=//; s/ +/,/g')
  log=$sim_dir/$name.log
  SIM_FILES=$sim_dir/files.f SIM_TOP=nbu_tb SIM_DIR=$sim_dir SIM_ARGS="$args +period_ns=1" \
    timeout 600 bash -c "$SIMULATE" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "cannot run: $name timed out, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "cannot run: the bench did not pass $name (exit $status), see $log"
  verdict=$(grep '^SRAM_ACCESS \(PASS\|FAIL\)' "$log" | tail -n 1)
  case "$verdict" in
    "SRAM_ACCESS PASS: "*) passed+=("$name: ${verdict#SRAM_ACCESS PASS: }") ;;
    "SRAM_ACCESS FAIL: cannot judge"*) fail "$name: ${verdict#SRAM_ACCESS FAIL: }" ;;
    "SRAM_ACCESS FAIL: "*) caught+=("$name: ${verdict#SRAM_ACCESS FAIL: }") ;;
    *) fail "cannot run: no verdict of the monitor in $name (exit $status), see $log" ;;
  esac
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
  echo "sram_access: PASS $(join "${passed[@]}")"
else
  [ ${#passed[@]} -eq 0 ] || fail "$mutant is not caught, $(join "${passed[@]}")"
  echo "sram_access: PASS $mutant is caught, $(join "${caught[@]}")"
fi
