#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/build/b1/src/rtl}
out=$root/build/h5p
cases=$root/tests/cases/mutant_b1_27
mutant=$cases/row27_a_zero_low.patch
candidate=netlist
budget=1800
unset=fixed

cannot_run() {
  echo "mutant_b1_27: FAIL cannot run: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --mutant) [ $# -ge 2 ] || cannot_run "--mutant needs a patch"; mutant=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; out=$2; shift 2 ;;
    --candidate) [ $# -ge 2 ] || cannot_run "--candidate needs rtl or netlist"; candidate=$2; shift 2 ;;
    --budget) [ $# -ge 2 ] || cannot_run "--budget needs seconds"; budget=$2; shift 2 ;;
    --unset) [ $# -ge 2 ] || cannot_run "--unset needs fixed or chosen_after_reset"; unset=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
case "$candidate" in
  rtl|netlist) ;;
  *) cannot_run "--candidate takes rtl or netlist, not $candidate" ;;
esac
case "$unset" in
  fixed|chosen_after_reset) ;;
  *) cannot_run "--unset takes fixed or chosen_after_reset, not $unset" ;;
esac

# sources
[ -d "$rtl" ] || cannot_run "no B1 RTL in $rtl (make b1-source writes it)"
grep -Eq 'output +logic +nonfinite' "$rtl/nbu_quant.sv" || cannot_run "$rtl/nbu_quant.sv has no nonfinite output, so it is not B1"
[ -f "$mutant" ] || cannot_run "no patch $mutant"
name=$(basename "$mutant" .patch)
mkdir -p "$out" || cannot_run "no build folder $out"
out=$(cd "$out" && pwd)

# unmutated and mutated copies
golden=$out/golden
copy=$out/$name
rm -rf "$golden" "$copy"
mkdir -p "$golden" "$copy" && cp -r "$rtl" "$golden/rtl" && cp -r "$rtl" "$copy/rtl" || cannot_run "$rtl not copied"
patch --quiet --batch -p1 -d "$copy" < "$mutant" > "$copy/patch.log" 2>&1 \
  || cannot_run "$mutant does not apply, see $copy/patch.log"
diff -r -q "$golden/rtl" "$copy/rtl" > /dev/null && cannot_run "$mutant changes nothing"

# equivalence from reset, the unmutated copy as the golden
start=$(date +%s)
make --no-print-directory -C "$root" -f Makefile -f tools/mutant_equiv.mk mutant-equiv \
  MUTANT_GOLDEN="$golden/rtl" MUTANT_RTL="$copy/rtl" MUTANT_DIR="$copy" MUTANT_CANDIDATE="$candidate" \
  MUTANT_BUDGET="$budget" MUTANT_UNSET="$unset" > "$copy/make.log" 2>&1
built=$?
seconds=$(( $(date +%s) - start ))
result=$copy/equiv/verdict.txt

if [ "$built" -ne 0 ] || [ ! -s "$result" ]; then
  tail -n 20 "$copy/make.log"
  echo "mutant_b1_27 $name: FAIL the check did not run (make exit $built), see $copy/make.log"
  exit 1
fi
read -r word status verdict < "$result"
echo "mutant_b1_27 $name: exit $status after ${seconds} s, ${verdict:0:200}"

# only an equivalent verdict with exit 0 is a proof; a difference and an
# open question both fail
case "$word" in
  equivalent)
    echo "mutant_b1_27 $name: EQUIVALENT from reset"
    exit 0
    ;;
  different)
    echo "mutant_b1_27 $name: NOT EQUIVALENT from reset"
    exit 1
    ;;
  *)
    echo "mutant_b1_27 $name: FAIL undecided (exit $status), see $copy/equiv/equiv.log"
    exit 2
    ;;
esac
