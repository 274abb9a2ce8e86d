#!/bin/bash
# usage: bash tests/cases/floorplan_f0/run.sh [--def F0.def] [--netlist NETLIST.v] [--outline "BOUNDS"] [--out DIR]
cd "$(dirname "$0")/../../.."
def=build/f0/flow/3_5_place_dp.def
netlist=build/f0/synth/nbu.v
out=build/own-bad/floorplan_f0
outline="--utilization 62,72 --aspect 1.5,2.2 --die-max 39800 --targets 66.9%,2.05"
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --outline) outline=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: bash tests/cases/floorplan_f0/run.sh [--def F0.def] [--netlist NETLIST.v] [--outline \"BOUNDS\"]" \
         "[--out DIR]"; exit 2 ;;
  esac
done
for file in "$def" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "floorplan_f0: FAIL no file $file"
    exit 1
  fi
done
mkdir -p "$out"
passed=0
failed=0

# want: the exit status and a line that the check must print
expect() {
  local name=$1 want=$2 line=$3 candidate=$4 status
  python3 scripts/check_floorplan.py --def "$candidate" --config flow/f0_config.mk --netlist "$netlist" \
    $outline --memories f0 > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -eq "$want" ] && grep -Eq "$line" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ok   $name: exit $status, $(grep -E "$line" "$out/$name.log" | head -1)"
  else
    failed=$((failed + 1))
    echo "MISS $name: exit $status, expected $want and a line $line, see $out/$name.log"
  fi
}

# the placement itself
expect placed 0 "^floorplan: all targets held$" "$def"

# bad copies
while read -r name line; do
  awk -f "tests/cases/floorplan_f0/$name.awk" "$def" > "$out/$name.def"
  if cmp -s "$def" "$out/$name.def"; then
    failed=$((failed + 1))
    echo "MISS $name: the recipe changed nothing in $def"
    continue
  fi
  expect "$name" 1 "$line" "$out/$name.def"
done <<'CASES'
history_on_mouth ^FAIL  the history pair .* is centred under the accumulators' back
accumulator_upright ^FAIL  every macro is flipped .*u_grad_acc.g_bank\[3\]
CASES

echo "floorplan_f0: $passed passed, $failed failed"
[ $failed -eq 0 ]
