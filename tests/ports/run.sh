#!/bin/bash
# usage: tests/ports/run.sh [--source DIR] [--build DIR] [--mutant PATCH]
# Directed test at the ports of nbu: the formats of a tile against a
# CTX_FORMAT write in flight, and the turnaround and data under dw
# back-pressure (see README.rst). --source takes the folder that holds rtl/
# and tb/files.f of a stepping, such as build/b1/src, and . by default.
# --mutant applies PATCH to a copy of its rtl/ in the build folder and passes
# only when at least one run fails.
set -u
cd "$(dirname "$0")/../.."

name=PORTS
source=.
build=build/ports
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
  echo tests/ports/ports_tb.sv
} > "$build/files.f"
while read -r line; do
  case "$line" in
    -y\ *) [ -d "${line#-y }" ] || fail "cannot run: no folder ${line#-y }" ;;
    -*|+*) ;;
    *) [ -f "$line" ] || fail "cannot run: no file $line in the file list" ;;
  esac
done < "$build/files.f"

runs=(
  "+test=reference"
  "+test=formats_write"
  "+test=formats_before"
  "+test=turnaround_stop"
  "+test=turnaround_quarter"
  "+test=turnaround_random +seed=1 +dw_percent=50"
  "+test=turnaround_random +seed=2 +dw_percent=50"
  "+test=turnaround_random +seed=3 +dw_percent=25"
  "+test=turnaround_random +seed=4 +dw_percent=25"
)

passed=0
failed=()
for args in "${runs[@]}"; do
  run=$(echo "$args" | sed 's/^+test=//; s/ +/,/g')
  log=$build/$run.log
  start=$(date +%s)
  SIM_FILES=$build/files.f SIM_TOP=ports_tb SIM_DIR=$build SIM_ARGS="$args" \
    timeout 300 bash -c "$SIMULATE" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep '^PORTS \(PASS\|FAIL\)' "$log" | tail -n 1)
  figures=$(grep '^ports_tb: .* lanes, turnaround' "$log" | tail -n 1 | sed 's/^ports_tb: [a-z_]*, [0-9]* lanes, //')
  compare=$(grep '^compare: ' "$log" | tail -n 1 | sed 's/^compare: beats that differ from the reference: /differing beats: /')
  if [ $status -eq 124 ]; then
    outcome="FAIL timed out"
  elif [ "$verdict" = "PORTS PASS" ] && [ $status -eq 0 ]; then
    outcome="PASS"
  elif [ "$verdict" = "PORTS PASS" ]; then
    outcome="FAIL exit $status after PORTS PASS"
  elif [ -n "$verdict" ]; then
    outcome="FAIL ${verdict#PORTS FAIL: }"
  else
    outcome="FAIL no verdict (exit $status)"
  fi
  printf '%-34s %4ds  %s; %s; %s\n' "$run" "$seconds" "$outcome" "${figures:-no figures}" "${compare:-no comparison}"
  if [ "$outcome" = PASS ]; then
    passed=$((passed + 1))
  else
    failed+=("$run")
  fi
done

total=${#runs[@]}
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
