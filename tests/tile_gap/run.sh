#!/bin/bash
# usage: tests/tile_gap/run.sh [--source DIR] [--build DIR] [--mutant PATCH]
# Directed test at the ports of nbu: single-row tiles on an idle block whose
# first data beat follows the header after a gap, each in formats written
# just before it, judged beat for beat against the reference model (see
# README.rst). --source takes the folder that holds rtl/ and tb/files.f of a
# stepping, such as build/b1/src, and . by default. --mutant applies PATCH to
# a copy of its rtl/ in the build folder and passes only when at least one
# run fails.
set -u
cd "$(dirname "$0")/../.."

name=TILE_GAP
source=.
build=build/tile_gap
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

[ -d "$source/rtl" ] && [ -f "$source/tb/files.f" ] || fail "cannot run: $source has no rtl/ or tb/files.f"
[ "$(ls "$source"/rtl/*.sv 2>/dev/null | wc -l)" -gt 0 ] || fail "cannot run: $source/rtl holds no design files"

rtl=$source/rtl
if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || fail "cannot run: no patch $mutant"
  build=$build/mutant
  rm -rf "$build/rtl"
  mkdir -p "$build" && cp -r "$source/rtl" "$build/rtl" || fail "cannot run: $source/rtl not copied"
  patch --quiet --batch -p1 -d "$build" < "$mutant" > "$build/patch.log" 2>&1 \
    || fail "cannot run: $mutant does not apply, see $build/patch.log"
  rtl=$build/rtl
fi

# the source's RTL and the models of its tb/files.f, with this bench in place of the block's
{
  printf '%s\n' "$rtl"/*.sv
  grep -v 'nbu_tb\.sv$' "$source/tb/files.f" | sed -e "s|^-y rtl\$|-y $rtl|" -e "s|^tb/|$source/tb/|"
  echo tests/tile_gap/tile_gap_tb.sv
} > "$build/files.f"
while read -r line; do
  case "$line" in
    -y\ *) [ -d "${line#-y }" ] || fail "cannot run: no folder ${line#-y }" ;;
    -*|+*) ;;
    *) [ -f "$line" ] || fail "cannot run: no file $line in the file list" ;;
  esac
done < "$build/files.f"

# stimulus and expected beats from the reference model, the same for every run
vectors=$(realpath "$build")/vectors
rm -rf "$vectors"
python3 tests/tile_gap/make_vectors.py --out "$vectors" > "$build/vectors.log" 2>&1 \
  || fail "cannot run: the vectors were not made, see $build/vectors.log"

gaps=(0 1 2 3 4 5 6 7 8 9 10 11 12 16 20 40 100)

passed=0
failed=()
for gap in "${gaps[@]}"; do
  run=gap_$gap
  log=$build/$run.log
  start=$(date +%s)
  SIM_FILES=$build/files.f SIM_TOP=tile_gap_tb SIM_DIR=$build SIM_ARGS="+gap=$gap +vectors=$vectors" \
    timeout 300 bash -c "$SIMULATE" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep '^TILE_GAP \(PASS\|FAIL\)' "$log" | tail -n 1)
  figures=$(grep '^tile_gap_tb: gap [0-9]*, .* lanes, ' "$log" | tail -n 1 | sed 's/^tile_gap_tb: gap [0-9]*, [0-9]* lanes, //')
  compare=$(grep '^compare: ' "$log" | tail -n 1 | sed 's/^compare: beats that differ from the model: /differing beats: /')
  if [ $status -eq 124 ]; then
    outcome="FAIL timed out"
  elif [ "$verdict" = "TILE_GAP PASS" ] && [ $status -eq 0 ]; then
    outcome="PASS"
  elif [ "$verdict" = "TILE_GAP PASS" ]; then
    outcome="FAIL exit $status after TILE_GAP PASS"
  elif [ -n "$verdict" ]; then
    outcome="FAIL ${verdict#TILE_GAP FAIL: }"
  else
    outcome="FAIL no verdict (exit $status)"
  fi
  printf '%-8s %4ds  %s; %s; %s\n' "$run" "$seconds" "$outcome" "${figures:-no figures}" "${compare:-no comparison}"
  if [ "$outcome" = PASS ]; then
    passed=$((passed + 1))
  else
    failed+=("$run")
  fi
done

total=${#gaps[@]}
if [ -n "$mutant" ]; then
  [ ${#failed[@]} -gt 0 ] || fail "$mutant is not caught: every run passed"
  echo "$name: PASS $mutant is caught in ${#failed[@]} of $total runs (${failed[*]})"
  exit 0
fi
if [ ${#failed[@]} -eq 0 ]; then
  echo "$name: PASS $passed of $total"
  exit 0
fi
echo "$name: FAIL ${#failed[@]} of $total failed (${failed[*]}), logs in $build"
exit 1
