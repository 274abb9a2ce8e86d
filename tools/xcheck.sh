#!/bin/bash
# usage: bash tools/xcheck.sh [DESIGN.def|NETLIST.v [OUT [--memories a0|f0] [--models DIR]]]
set -u
cd "$(dirname "$0")/.."

design=${1:-build/flow/final.def}
out=${2:-build/own/xcheck}
mkdir -p "$out"

fail() {
  echo "xcheck: FAIL $design: $1"
  exit 1
}

# a level with memories of its own (F0) names them and its copy's models
options=()
models=tb/models
if [ $# -gt 2 ]; then shift 2; else set --; fi
while [ $# -gt 0 ]; do
  case $1 in
    --memories) [ $# -gt 1 ] || fail "--memories without a value"; options+=(--memories "$2"); shift 2 ;;
    --models) [ $# -gt 1 ] || fail "--models without a folder"; models=$2; options+=(--models "$2"); shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ -d "$models" ] || fail "no model folder $models"

case "$design" in
  *.def) source=(--def "$design"); netlist=$out/nbu.v ;;
  *.v) source=(--netlist "$design"); netlist=$design ;;
  *) fail "neither a DEF nor a netlist" ;;
esac
[ -f "$design" ] || fail "no such file"
python3 scripts/scan_shift.py "${source[@]}" --out "$out" "${options[@]}" --prepare-only > "$out/prepare.log" 2>&1 \
  || fail "$(tail -n 1 "$out/prepare.log")"

{ printf '%s\n' "$out"/cells/*.v; printf '%s\n' "$models"/*.sv "$netlist" tests/xcheck/xcheck_tb.sv; } > "$out/files.f"

# The cells' specify blocks are left out, so the netlist runs with zero
# delay, as the kit's models are written for.
log=$out/sim.log
start=$(date +%s)
timeout 1800 poppy sim -f "$out/files.f" --top xcheck_tb -nospecify --timescale 1ns/1ps --seed 1 \
  --threads 1 --build-threads 4 --cache "$out/cache" +period_ns=1 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "the simulator timed out after $seconds s, see $log"

last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
  grep -E '^xcheck: .*(unknown|not taken|no response|no data)' "$log" | head -20
  fail "exit $status after $seconds s, see $log"
fi
echo "xcheck: PASS $design: $(grep -E '^xcheck: [0-9]+ cycles' "$log" | sed 's/^xcheck: //'), $seconds s"
