#!/usr/bin/env bash
# the checks of every landing; each step counts as one test
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# a signoff verdict of FAIL or ERROR exits non-zero
step model python3 model/test_model.py
step arithmetic bash tests/unit/run.sh
step gating bash tests/gating/run.sh --build build/ci/gating
step sram_access bash tests/sram_access/run.sh --build build/ci/sram_access
step wiring_check bash tests/wiring_check/run.sh
step unit_b1 make unit-b1
step gating_b1 bash tests/gating/run.sh --build build/ci/gating_b1 --source build/b1/src
step sram_access_b1 bash tests/sram_access/run.sh --build build/ci/sram_access_b1 --source build/b1/src
step function signoff run signoff/nbu.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function"
step bench_b1 signoff run signoff/nbu_b1.toml --only design,bench -j 8 --out "$out/bench_b1"
step flow make ci-flow

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
