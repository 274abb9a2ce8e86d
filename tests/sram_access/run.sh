#!/bin/bash
cd "$(dirname "$0")/../.."
exec bash tests/lib/monitored_bench.sh sram_access SRAM_ACCESS \
  tests/sram_access/sram_access_pkg.sv tests/sram_access/sram_access_bank.sv tests/sram_access/sram_access_unit.sv \
  tests/sram_access/sram_access_report.sv tests/sram_access/sram_access_bind.sv \
  -- "$@"
