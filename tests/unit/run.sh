#!/bin/bash
# usage: [RTL_DIR=COPY_OF_RTL] [UNIT_BUILD=DIR] tests/unit/run.sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${UNIT_BUILD:-$root/build/unit}
tests=$root/tests/unit
icg=$root/tb/models/ICGx2_ASAP7_75t_R.sv
mkdir -p "$out"

# name, top module, sources
declare -A top sources
top[fp32]=fp32_top
sources[fp32]="$tests/fp32_top.sv $rtl/nbu_fp32_add.sv $rtl/nbu_fp32_mul.sv $rtl/nbu_fp_lzc.sv"
top[fp8]=fp8_top
sources[fp8]="$tests/fp8_top.sv $rtl/nbu_fp8_widen.sv $rtl/nbu_fp_quantize.sv"
top[lane]=nbu_lane
sources[lane]="$rtl/nbu_lane.sv $rtl/nbu_fp32_add.sv $rtl/nbu_fp32_mul.sv $rtl/nbu_fp8_widen.sv $rtl/nbu_fp_lzc.sv $rtl/nbu_clock_gate.sv $icg"
top[reduce]=reduce_top
sources[reduce]="$tests/reduce_top.sv $rtl/nbu_row_reduce.sv $rtl/nbu_fp32_add.sv $rtl/nbu_fp32_mul.sv $rtl/nbu_fp_lzc.sv $rtl/nbu_clock_gate.sv $icg"
top[quant]=quant_top
sources[quant]="$tests/quant_top.sv $rtl/nbu_quant.sv $rtl/nbu_fp_quantize.sv $rtl/nbu_clock_gate.sv $icg"
names="fp32 fp8 lane reduce quant"

build() {
  local name=$1
  verilator --cc --exe --build -j 1 --assert -Wall -Wno-fatal --top-module "${top[$name]}" -Mdir "$out/$name" \
    -CFLAGS "${UNIT_CFLAGS:--O1} -std=c++17" ${sources[$name]} "$tests/${name}_test.cpp" > "$out/$name.build.log" 2>&1
}

# four builds at a time, one thread each
pids=()
for name in $names; do
  build "$name" &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait

passed=0
failed=0
for name in $names; do
  binary=$out/$name/V${top[$name]}
  if [ ! -x "$binary" ]; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    continue
  fi
  if "$binary"; then
    passed=$((passed + 1))
  else
    echo "$name: FAILED"
    failed=$((failed + 1))
  fi
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
