#!/bin/bash
# Builds the infrastructure unit bench with Verilator and runs every test.
# Usage: tests/unit/infra/run.sh [TEST ...], from the repository root.
set -u
cd "$(dirname "$0")/../../.."

build=build/infra/verilator
mkdir -p build/infra
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(sram ahb counters commit reset_core reset_fabric reset_fabric_wait reset_requests reset_overlap reset_release
         reset_sweep bist bist_fault bist_every_macro bist_reset bist_restart reset_core_status idle_commit)
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top rdo_infra_tb -f tests/unit/infra/infra.f --Mdir "$build" -o rdo_infra_tb > "$build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  for seed in 1 2 3; do
    log="build/infra/$test.seed$seed.log"
    timeout 600 "$build/rdo_infra_tb" "+test=$test" "+seed=$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed (see $log)"
    fi
    grep '^FIGURE' "$log" | sed "s/^/$test seed $seed: /"
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
