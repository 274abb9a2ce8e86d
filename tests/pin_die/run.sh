#!/bin/bash
# usage: bash tests/pin_die/run.sh [--def A0.def] [--out DIR]
cd "$(dirname "$0")/../.."
def=build/flow/3_5_place_dp.def
out=
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: bash tests/pin_die/run.sh [--def A0.def] [--out DIR]"; exit 2 ;;
  esac
done
if [ ! -f "$def" ]; then
  echo "pin_die: FAIL no DEF $def"
  exit 1
fi
recipes=tests/cases/pin_die
out=${out:-build/pin_die_test/$(basename "$def" .def)}
mkdir -p "$out"
passed=0
failed=0

# want: the exit status and a pattern of the result line
expect() {
  local name=$1 want=$2 pattern=$3 candidate=$4
  local verdict status
  python3 scripts/pin_die_check.py --base "$def" --candidate "$candidate" --report "$out/$name.rpt" > "$out/$name.log" 2>&1
  status=$?
  verdict=$(tail -1 "$out/$name.log")
  if [ "$status" -eq "$want" ] && echo "$verdict" | grep -Eq "$pattern"; then
    passed=$((passed + 1))
    echo "ok   $name: exit $status, $verdict"
    [ "$candidate" = "$def" ] || rm -f "$candidate"
  else
    failed=$((failed + 1))
    echo "MISS $name: exit $status, expected $want: $verdict"
  fi
}

mutate() {
  local name=$1 recipe
  recipe=$(ls "$recipes/$name".* 2>/dev/null | head -1)
  case $recipe in
    *.awk) awk -f "$recipe" "$def" > "$out/$name.def" ;;
    *.sed) sed -f "$recipe" "$def" > "$out/$name.def" ;;
    *) return 1 ;;
  esac
  ! cmp -s "$def" "$out/$name.def"
}

# the base against itself
expect self 0 "^PIN DIE CHECK: PASS die, [1-9][0-9]* pins, [1-9][0-9]* macros as in the base$" "$def"

# mutated copies
while read -r name want pattern; do
  if mutate "$name"; then
    expect "$name" "$want" "$pattern" "$out/$name.def"
  else
    failed=$((failed + 1))
    echo "MISS $name: the recipe changed nothing in $def"
  fi
done <<'EOF'
pin_track 1 ^PIN DIE CHECK: FAIL 1 differences? .*\(die 0, pins 1, macros 0\)$
pin_layer 1 ^PIN DIE CHECK: FAIL 2 differences? .*\(die 0, pins 2, macros 0\)$
pin_wide 1 ^PIN DIE CHECK: FAIL 2 differences? .*\(die 0, pins 2, macros 0\)$
die_row 1 ^PIN DIE CHECK: FAIL 1 differences? .*\(die 1, pins 0, macros 0\)$
macro_move 1 ^PIN DIE CHECK: FAIL 1 differences? .*\(die 0, pins 0, macros 1\)$
pin_drop 1 ^PIN DIE CHECK: FAIL 1 differences? .*\(die 0, pins 1, macros 0\)$
net_rename 0 ^PIN DIE CHECK: PASS die, [1-9][0-9]* pins, [1-9][0-9]* macros as in the base$
pins_cut 2 ^PIN DIE CHECK: FAIL cannot parse .*PINS has no END PINS$
pin_garbled 2 ^PIN DIE CHECK: FAIL cannot parse .*expected an integer
EOF

echo "pin_die: $passed passed, $failed failed"
[ $failed -eq 0 ]
