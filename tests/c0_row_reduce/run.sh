#!/bin/bash
# usage: tests/c0_row_reduce/run.sh [--source DIR] [--build DIR] [--bad PATCH]
# C0's row reduction against A0's in lockstep, cycle for cycle, on random rows
# with gaps and resets in mid-row. --bad applies PATCH to a copy of C0's and
# passes only if the run then fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/c0/src
out=$root/build/c0_row_reduce
bad=""

cannot_run() {
  echo "ROW REDUCE LOCKSTEP: FAIL cannot run: $1"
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
[ -f "$c0/nbu_row_reduce.sv" ] || cannot_run "no nbu_row_reduce.sv in $c0 (make c0-source writes the C0 copy)"
rm -rf "$out" && mkdir -p "$out/c0" || cannot_run "cannot make $out"

# A0's module under another name beside C0's
sed 's/^module nbu_row_reduce /module nbu_row_reduce_a0 /' "$a0/nbu_row_reduce.sv" > "$out/nbu_row_reduce_a0.sv"
grep -q '^module nbu_row_reduce_a0 ' "$out/nbu_row_reduce_a0.sv" || cannot_run "A0's module not renamed"
cp "$c0/nbu_row_reduce.sv" "$out/c0/"
if [ -n "$bad" ]; then
  patch -s -d "$out/c0" -p2 < "$bad" || cannot_run "bad patch $bad does not apply"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lockstep_tb -Mdir "$out/obj" \
  "$root/tests/c0_row_reduce/lockstep_tb.sv" "$out/nbu_row_reduce_a0.sv" "$out/c0/nbu_row_reduce.sv" \
  "$a0/nbu_fp32_add.sv" "$a0/nbu_fp32_mul.sv" "$a0/nbu_fp_lzc.sv" "$a0/nbu_clock_gate.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_R.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; cannot_run "build failed"; }
"$out/obj/Vlockstep_tb" > "$out/run.log" 2>&1
line=$(grep '^ROW REDUCE LOCKSTEP:' "$out/run.log")
[ -n "$line" ] || { tail -20 "$out/run.log"; cannot_run "no result line"; }
grep '^mismatch' "$out/run.log" | head -5

if [ -n "$bad" ]; then
  echo "$line"
  if [[ $line == "ROW REDUCE LOCKSTEP: FAIL "[0-9]* ]]; then
    echo "ROW REDUCE LOCKSTEP: bad input $(basename "$bad") rejected"
    exit 0
  fi
  echo "ROW REDUCE LOCKSTEP: bad input $(basename "$bad") NOT rejected"
  exit 1
fi
echo "$line"
[[ $line == "ROW REDUCE LOCKSTEP: PASS"* ]]
