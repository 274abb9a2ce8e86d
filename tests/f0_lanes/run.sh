#!/bin/bash
# usage: tests/f0_lanes/run.sh [--source DIR] [--out DIR]
# F0's lane counts: its copy of the RTL (build/f0/src by default) must
# elaborate at LANES = 1 and 2 and stop at LANES = 4 with the accumulator's
# message, since the four-bank map of 256-bit words does not serve four lanes
# (specification, section Memory derivative F0). Verilator elaborates the
# copy with its models, lint only; its lint and style warnings, and the
# multiple drivers that D0's dx output has at LANES = 1, are not judged.
set -u
cd "$(dirname "$0")/../.."
source=build/f0/src
out=build/f0_lanes
while [ $# -gt 0 ]; do
  case "$1" in
    --source) source=${2%/}; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "F0 LANES: FAIL cannot run: unknown argument $1"; exit 1 ;;
  esac
done
[ -f "$source/rtl/nbu_grad_acc.sv" ] || { echo "F0 LANES: FAIL cannot run: no $source/rtl/nbu_grad_acc.sv"; exit 1; }
command -v verilator > /dev/null || { echo "F0 LANES: FAIL cannot run: no verilator"; exit 1; }
mkdir -p "$out"
message="supports LANES = 1 and 2, not LANES = 4"
failed=0
for lanes in 1 2 4; do
  verilator --lint-only -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module nbu -GLANES=$lanes "$source"/rtl/*.sv "$source"/tb/models/*.sv \
    > "$out/lanes_$lanes.log" 2>&1
  status=$?
  if [ $lanes -eq 4 ]; then
    if [ $status -eq 0 ] || ! grep -q "$message" "$out/lanes_$lanes.log"; then
      echo "LANES = 4 elaborated (exit $status) or stopped without the message, see $out/lanes_4.log"
      failed=1
    fi
  elif [ $status -ne 0 ]; then
    echo "LANES = $lanes did not elaborate (exit $status), see $out/lanes_$lanes.log"
    failed=1
  fi
done
if [ $failed -eq 0 ]; then
  echo "F0 LANES: PASS LANES = 1 and 2 elaborate, LANES = 4 stops with the accumulator's message"
else
  echo "F0 LANES: FAIL"
  exit 1
fi
