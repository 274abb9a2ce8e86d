#!/bin/bash
# usage: tests/c0_stream_out/run.sh [--source DIR] [--build DIR] [--bad PATCH]
# C0's dw and dx output stages against A0's, on one input stream with each
# side's own ready, stalls and resets in mid-stream. --bad applies PATCH to a
# copy of C0's and passes only if the run then fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/c0/src
out=$root/build/c0_stream_out
bad=""

cannot_run() {
  echo "STREAM OUT LOCKSTEP: FAIL cannot run: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --source) [ $# -ge 2 ] || cannot_run "--source needs a folder"; source_dir=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; out=$2; shift 2 ;;
    --bad) [ $# -ge 2 ] || cannot_run "--bad needs a patch"; bad=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done

c0=$source_dir/rtl
a0=$root/rtl
for module in nbu_dw_out nbu_dx_out; do
  [ -f "$c0/$module.sv" ] || cannot_run "no $module.sv in $c0 (make c0-source writes the C0 copy)"
done
rm -rf "$out" && mkdir -p "$out/c0" || cannot_run "cannot make $out"

# A0's modules under other names beside C0's
for module in nbu_dw_out nbu_dx_out; do
  sed "s/^module $module /module ${module}_a0 /" "$a0/$module.sv" > "$out/${module}_a0.sv"
  grep -q "^module ${module}_a0 " "$out/${module}_a0.sv" || cannot_run "A0's $module not renamed"
  cp "$c0/$module.sv" "$out/c0/"
done
if [ -n "$bad" ]; then
  patch -s -d "$out/c0" -p2 < "$bad" || cannot_run "bad patch $bad does not apply"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lockstep_tb -Mdir "$out/obj" \
  "$root/tests/c0_stream_out/lockstep_tb.sv" "$out/nbu_dw_out_a0.sv" "$out/nbu_dx_out_a0.sv" \
  "$out/c0/nbu_dw_out.sv" "$out/c0/nbu_dx_out.sv" "$a0/nbu_clock_gate.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_R.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; cannot_run "build failed"; }
"$out/obj/Vlockstep_tb" > "$out/run.log" 2>&1
line=$(grep '^STREAM OUT LOCKSTEP:' "$out/run.log")
[ -n "$line" ] || { tail -20 "$out/run.log"; cannot_run "no result line"; }
grep '^mismatch\|^coverage' "$out/run.log" | head -8

if [ -n "$bad" ]; then
  echo "$line"
  if [[ $line == "STREAM OUT LOCKSTEP: FAIL "[0-9]* ]]; then
    echo "STREAM OUT LOCKSTEP: bad input $(basename "$bad") rejected"
    exit 0
  fi
  echo "STREAM OUT LOCKSTEP: bad input $(basename "$bad") NOT rejected"
  exit 1
fi
grep -v '^mismatch\|^coverage\|^STREAM OUT LOCKSTEP:\|^- ' "$out/run.log"
echo "$line"
[[ $line == "STREAM OUT LOCKSTEP: PASS"* ]]
