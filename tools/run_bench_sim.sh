#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/bench/sim
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=formats"
  "+test=scale"
  "+test=history"
  "+test=gamma_reload"
  "+test=gamma_reload +stalls +seed=3"
  "+test=core_reset"
  "+test=ctl_reset"
  "+test=registers"
  "+test=nonfinite"
)

# every file in rtl/, then the models and the bench
{ printf '%s\n' rtl/*.sv; cat tb/files.f; } > "$build/files.f"

# extra arguments go to every run, +cases=DIR for example
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top nbu_tb --seed "${seed:-1}" --threads 1 --build-threads 4 \
    --cache "$build/cache" $args "$@" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    last=$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' "$log" || tail -n 1 "$log")
  fi
  printf '%-34s %4ds  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
