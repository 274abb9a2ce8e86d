#!/bin/bash
# usage: monitored_bench.sh NAME TAG MONITOR.sv... -- [--build DIR] [--source DIR] [--mutant PATCH]
# --source takes the folder that holds rtl/ and tb/, such as build/b1/src for
# the B1 copy, not rtl/ itself.
set -u
cd "$(dirname "$0")/../.."

name=$1
tag=$2
shift 2
monitors=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  monitors+=("$1")
  shift
done
[ $# -gt 0 ] && shift

build=build/$name
mutant=""
source=.

fail() {
  echo "$name: FAIL $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --mutant) [ $# -ge 2 ] || fail "cannot run: --mutant needs a patch"; mutant=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "cannot run: --build needs a folder"; build=$2; shift 2 ;;
    --source) [ $# -ge 2 ] || fail "cannot run: --source needs a folder"; source=$2; shift 2 ;;
    *) fail "cannot run: unknown argument $1" ;;
  esac
done
mkdir -p "$build" || fail "cannot run: no build folder $build"
[ ${#monitors[@]} -gt 0 ] || fail "cannot run: no monitor files"

# simulator command line from the make include, unless the caller gives it
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(printf '$(info $(SIMULATE))\nshow: ; @:\n' \
    | make -s --no-print-directory -f tools/tools.mk -f - show 2>/dev/null)
fi
[ -n "${SIMULATE// /}" ] || fail "cannot run: tools/tools.mk defines no SIMULATE"

# design sources, or a patched copy of them
source=${source%/}
[ -d "$source/rtl" ] && [ -f "$source/tb/files.f" ] || fail "cannot run: $source has no rtl/ or tb/files.f"
[ "$(ls "$source"/rtl/*.sv 2>/dev/null | wc -l)" -gt 0 ] || fail "cannot run: $source/rtl holds no design files"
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

# the bench's file list names rtl/ and tb/ from the root; those of another
# copy are its own
{
  printf '%s\n' "$rtl"/*.sv
  sed -e "s|^-y rtl\$|-y $rtl|" -e "s|^tb/|$source/tb/|" "$source/tb/files.f"
  printf '%s\n' tests/lib/hier_names_pkg.sv "${monitors[@]}"
} > "$sim_dir/files.f"

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
)

# one simulation a run, each judged by the monitor's last line
passed=()
caught=()
for args in "${runs[@]}"; do
  run=$(echo "$args" | sed 's/^+test=//; s/ +/,/g')
  log=$sim_dir/$run.log
  SIM_FILES=$sim_dir/files.f SIM_TOP=nbu_tb SIM_DIR=$sim_dir SIM_ARGS="$args +period_ns=1" \
    timeout 600 bash -c "$SIMULATE" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "cannot run: $run timed out, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "cannot run: the bench did not pass $run (exit $status), see $log"
  verdict=$(grep "^$tag \(PASS\|FAIL\)" "$log" | tail -n 1)
  case "$verdict" in
    "$tag PASS: "*) passed+=("$run: ${verdict#"$tag PASS: "}") ;;
    "$tag FAIL: cannot judge"*) fail "$run: ${verdict#"$tag FAIL: "}" ;;
    "$tag FAIL: "*) caught+=("$run: ${verdict#"$tag FAIL: "}") ;;
    *) fail "cannot run: no verdict of the monitor in $run (exit $status), see $log" ;;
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
  echo "$name: PASS $(join "${passed[@]}")"
else
  [ ${#passed[@]} -eq 0 ] || fail "$mutant is not caught, $(join "${passed[@]}")"
  echo "$name: PASS $mutant is caught, $(join "${caught[@]}")"
fi
