#!/bin/bash
cd "$(dirname "$0")/../.."

# The binds follow the memory wrappers that the source's rtl/ holds: F0 keeps
# its accumulator in four nbu_sram_256x256 banks in place of eight
# nbu_sram_256x128.
source=.
args=("$@")
for ((i = 0; i + 1 < ${#args[@]}; i++)); do
  [ "${args[i]}" = --source ] && source=${args[i+1]}
done
source=${source%/}
binds=(tests/sram_access/sram_access_bind.sv)
if [ -f "$source/rtl/nbu_sram_256x256.sv" ] && [ ! -f "$source/rtl/nbu_sram_256x128.sv" ]; then
  binds=(tests/sram_access/sram_access_read_register.sv tests/sram_access/sram_access_bind_f0.sv)
fi

exec bash tests/lib/monitored_bench.sh sram_access SRAM_ACCESS \
  tests/sram_access/sram_access_pkg.sv tests/sram_access/sram_access_bank.sv tests/sram_access/sram_access_unit.sv \
  tests/sram_access/sram_access_report.sv "${binds[@]}" \
  -- "$@"
