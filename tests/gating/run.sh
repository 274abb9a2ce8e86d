#!/bin/bash
cd "$(dirname "$0")/../.."
exec bash tests/lib/monitored_bench.sh gating GATING \
  tests/gating/gating_pkg.sv tests/gating/gating_window.sv tests/gating/gating_monitor.sv tests/gating/gating_bind.sv \
  -- "$@"
