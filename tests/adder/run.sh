#!/bin/bash
# usage: tests/adder/run.sh [--source DIR] [--build DIR] [--stages N] [--random N] [--seed N] [--bad PATCH]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/adder
directed=$root/tests/cases/adder/directed.txt
source_dir=$root
out=$root/build/adder
stages=2
random=4000
seed=1
bad=""

cannot_run() {
  echo "ADDER: FAIL cannot run: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --source) [ $# -ge 2 ] || cannot_run "--source needs a folder"; source_dir=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; out=$2; shift 2 ;;
    --stages) [ $# -ge 2 ] || cannot_run "--stages needs a number"; stages=$2; shift 2 ;;
    --random) [ $# -ge 2 ] || cannot_run "--random needs a number"; random=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || cannot_run "--seed needs a number"; seed=$2; shift 2 ;;
    --bad) [ $# -ge 2 ] || cannot_run "--bad needs a patch"; bad=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
for number in "$stages" "$random" "$seed"; do
  [[ "$number" =~ ^[0-9]+$ ]] || cannot_run "$number is not a number"
done
[ "$stages" -ge 1 ] || cannot_run "--stages must be at least 1"

# sources
rtl=$source_dir/rtl
[ -f "$rtl/nbu_fp32_add.sv" ] || cannot_run "no nbu_fp32_add.sv in $rtl"
[ -f "$directed" ] || cannot_run "no directed list $directed"
command -v verilator > /dev/null || cannot_run "verilator is not installed"
command -v python3 > /dev/null || cannot_run "python3 is not installed"
mkdir -p "$out" || cannot_run "no build folder $out"
out=$(cd "$out" && pwd)

# patched copy for a bad input
if [ -n "$bad" ]; then
  [ -f "$bad" ] || cannot_run "no patch $bad"
  bad=$(cd "$(dirname "$bad")" && pwd)/$(basename "$bad")
  copy=$out/bad
  rm -rf "$copy"
  mkdir -p "$copy" && cp -r "$rtl" "$copy/rtl" || cannot_run "$rtl not copied"
  patch --quiet --batch -p1 -d "$copy" < "$bad" > "$out/bad.patch.log" 2>&1 \
    || cannot_run "$bad does not apply, see $out/bad.patch.log"
  diff -q "$rtl/nbu_fp32_add.sv" "$copy/rtl/nbu_fp32_add.sv" > /dev/null && cannot_run "$bad changes nothing"
  rtl=$copy/rtl
fi

# expected sums from the model
python3 "$tests/adder_cases.py" "$directed" "$out/cases.txt" --random "$random" --seed "$seed" \
  --coverage "$out/coverage.txt" > "$out/cases.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 "$out/cases.log"
  cannot_run "no case file, see $out/cases.log"
fi

# other modules come from the RTL folder by file name, so a redesign may add its own
rm -rf "$out/obj"
verilator --cc --exe --build -j 4 --assert -Wall -Wno-fatal --top-module nbu_fp32_add -y "$rtl" -Mdir "$out/obj" \
  -CFLAGS "-O1 -std=c++17" "$rtl/nbu_fp32_add.sv" "$tests/adder_test.cpp" > "$out/build.log" 2>&1
[ -x "$out/obj/Vnbu_fp32_add" ] || cannot_run "build failed, see $out/build.log"

timeout 300 "$out/obj/Vnbu_fp32_add" "$out/cases.txt" "$stages" > "$out/run.log" 2>&1
status=$?
result=$(grep '^ADDER: \(PASS\|FAIL\) ' "$out/run.log" | tail -n 1)
grep '^mismatch ' "$out/run.log"
if [ -z "$result" ]; then
  result="ADDER: FAIL cannot run: no result (exit $status), see $out/run.log"
elif [ "$status" -ne 0 ] && [ "${result#ADDER: PASS }" != "$result" ]; then
  result="ADDER: FAIL cannot run: exit $status after a pass, see $out/run.log"
fi
echo "$result"

# a bad input passes only when the adder check rejects it
if [ -n "$bad" ]; then
  case "$result" in
    "ADDER: FAIL cannot run"*) exit 1 ;;
    "ADDER: FAIL "*) echo "ADDER: bad input $(basename "$bad") rejected"; exit 0 ;;
    *) echo "ADDER: bad input $(basename "$bad") not rejected"; exit 1 ;;
  esac
fi
[ "${result#ADDER: PASS }" != "$result" ] && [ "$status" -eq 0 ]
