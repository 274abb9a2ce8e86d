#!/usr/bin/env bash
# the checks of every landing; each step counts as one test, and the
# steppings' steps run side by side in lanes
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results=$out/results.txt
: > "$results"

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# the patched copies and the unpacked libraries, once, before the lanes that
# read them: the flow lane's three syntheses start side by side
step sources make libs b1-source c0-source c0-sdc d0-source e0-source f0-source f0-sdc

# a signoff verdict of FAIL or ERROR exits non-zero
lane_a0() {
  step model python3 model/test_model.py
  step arithmetic bash tests/unit/run.sh
  step adder bash tests/adder/run.sh --build build/ci/adder
  step gating bash tests/gating/run.sh --build build/ci/gating
  step sram_access bash tests/sram_access/run.sh --build build/ci/sram_access
  step ports bash tests/ports/run.sh --build build/ci/ports
  step ports_bad_formats bash tests/ports/run.sh --build build/ci/ports_bad_formats \
    --mutant tests/cases/ports/formats_at_pop.patch
  step ports_bad_interlock bash tests/ports/run.sh --build build/ci/ports_bad_interlock \
    --mutant tests/cases/ports/no_port_interlock.patch
  step ports_bad_owed bash tests/ports/run.sh --build build/ci/ports_bad_owed \
    --mutant tests/cases/ports/drain_not_owed.patch
  step ports_bad_take_gate bash tests/ports/run.sh --build build/ci/ports_bad_take_gate \
    --mutant tests/cases/ports/take_gate_open.patch
  step tile_gap bash tests/tile_gap/run.sh --build build/ci/tile_gap
  step tile_gap_bad bash tests/tile_gap/run.sh --build build/ci/tile_gap_bad \
    --mutant tests/cases/tile_gap/formats_from_register.patch
  step wiring_check bash tests/wiring_check/run.sh
  step function signoff run signoff/nbu.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function"
}

lane_b1() {
  step unit_b1 make unit-b1
  step gating_b1 bash tests/gating/run.sh --build build/ci/gating_b1 --source build/b1/src
  step sram_access_b1 bash tests/sram_access/run.sh --build build/ci/sram_access_b1 --source build/b1/src
  step ports_b1 bash tests/ports/run.sh --build build/ci/ports_b1 --source build/b1/src
  step tile_gap_b1 bash tests/tile_gap/run.sh --build build/ci/tile_gap_b1 --source build/b1/src
  step bench_b1 signoff run signoff/nbu_b1.toml --only design,bench -j 4 --out "$out/bench_b1"
}

lane_c0() {
  step unit_c0 make unit-c0
  step adder_c0 bash tests/adder/run.sh --source build/c0/src --build build/ci/adder_c0
  step row_reduce_c0 bash tests/c0_row_reduce/run.sh --build build/ci/row_reduce_c0
  step stream_out_c0 bash tests/c0_stream_out/run.sh --build build/ci/stream_out_c0
  step gating_c0 bash tests/gating/run.sh --build build/ci/gating_c0 --source build/c0/src
  step sram_access_c0 bash tests/sram_access/run.sh --build build/ci/sram_access_c0 --source build/c0/src
  step ports_c0 bash tests/ports/run.sh --build build/ci/ports_c0 --source build/c0/src
  step tile_gap_c0 bash tests/tile_gap/run.sh --build build/ci/tile_gap_c0 --source build/c0/src
  step function_c0 signoff run signoff/nbu_c0.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/function_c0"
}

lane_d0() {
  step unit_d0 make unit-d0
  step gating_d0 bash tests/gating/run.sh --build build/ci/gating_d0 --source build/d0/src
  step gating_d0_bad bash tests/gating/run.sh --build build/ci/gating_d0_bad --source build/d0/src \
    --mutant tests/cases/gating/d0_macro_gate_open.patch
  step sram_access_d0 bash tests/sram_access/run.sh --build build/ci/sram_access_d0 --source build/d0/src
  step ports_d0 bash tests/ports/run.sh --build build/ci/ports_d0 --source build/d0/src
  step tile_gap_d0 bash tests/tile_gap/run.sh --build build/ci/tile_gap_d0 --source build/d0/src
  step function_d0 signoff run signoff/nbu_d0.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/function_d0"
}

# F0's RTL: its lane counts (E0's copy, which elaborates at four lanes, as
# the bad input), its accumulator test and its bad bank map, the monitored tests
# on its copy with a bad input each, the gating test on the function
# check's surviving control mutant (93, lane 0's gate held open), and the
# sign-off command's function groups on its copy
lane_f0() {
  step f0_lanes bash tests/f0_lanes/run.sh --out build/ci/f0_lanes
  step f0_lanes_bad bash -c '! bash tests/f0_lanes/run.sh --source build/e0/src --out build/ci/f0_lanes_bad'
  step f0_accumulator bash tests/f0_accumulator/run.sh --build build/ci/f0_accumulator
  step f0_accumulator_bad bash tests/f0_accumulator/run.sh --build build/ci/f0_accumulator_bad \
    --mutant tests/cases/f0_accumulator/write_two_late.patch
  step gating_f0 bash tests/gating/run.sh --build build/ci/gating_f0 --source build/f0/src
  step gating_f0_bad bash tests/gating/run.sh --build build/ci/gating_f0_bad --source build/f0/src \
    --mutant tests/cases/gating/f0_macro_gate_open.patch
  step gating_f0_mutant93 bash tests/gating/run.sh --build build/ci/gating_f0_mutant93 --source build/f0/src \
    --mutant tests/cases/gating/f0_lane0_gate_open.patch
  step sram_access_f0 bash tests/sram_access/run.sh --build build/ci/sram_access_f0 --source build/f0/src
  step ports_f0 bash tests/ports/run.sh --build build/ci/ports_f0 --source build/f0/src
  step tile_gap_f0 bash tests/tile_gap/run.sh --build build/ci/tile_gap_f0 --source build/f0/src
  step sram_access_f0_bad bash tests/sram_access/run.sh --build build/ci/sram_access_f0_bad --source build/f0/src \
    --mutant tests/cases/sram_access/f0_acc_read_on_write.patch
  step function_f0 signoff run signoff/nbu_f0.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/function_f0"
}

# A0's flow through placement, with C0's, D0's and F0's synthesis beside it;
# C0, D0, E0 and F0 take their pins from A0's placement, so their own flows
# follow, and F0's pins are compared with E0's after both.
# E0's RTL and netlist are D0's, so D0's bench, coverage and mutants serve
# it; its lane is its layout through placement with its checks.
lane_flow() {
  step flow make ci-flow &
  step synth_c0 make c0-synth &
  step synth_d0 make d0-synth &
  step synth_f0 make f0-synth &
  wait
  step flow_c0 make c0-ci-flow &
  step flow_d0 make d0-ci-flow &
  step flow_e0 make e0-ci-flow &
  step flow_f0 make f0-ci-flow &
  wait
  step pins_e0_bad make e0-pins-bad
  step pins_f0 make f0-pins
  step pins_f0_bad make f0-pins-bad
}

lane_a0 &
lane_b1 &
lane_c0 &
lane_d0 &
lane_f0 &
lane_flow &
wait

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
echo "ci: failed: $(grep '^fail ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
