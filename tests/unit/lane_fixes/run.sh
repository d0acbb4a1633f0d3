#!/bin/bash
# Builds the lane with its real engines and runs the lane_fixes bench on each
# case of tests/cases/lane_fixes. Usage, from anywhere in the repository:
#   tests/unit/lane_fixes/run.sh [CASE ...]
set -u
cd "$(dirname "$0")/../../.."

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(narrow)
fi

for name in "${cases[@]}"; do
  if [ ! -f "tests/cases/lane_fixes/$name.in.hex" ]; then
    echo "tests/cases/lane_fixes/$name.in.hex is missing: run python3 tests/unit/lane_fixes/gen_cases.py"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
done

build=build/lane_fixes
mkdir -p "$build/logs"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_fixes_tb -f tests/unit/lane_fixes/lane_fixes.f --Mdir "$build/obj" -o lane_fixes_tb \
    > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/lane_fixes_tb" "+cases=tests/cases/lane_fixes/$name" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && grep -q '^PASS$' "$log"; then
    passed=$((passed + 1))
    printf '%s: pass (%.1f s)\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%s: FAIL (%.1f s, %s)\n' "$name" "$seconds" "$log"
    grep -m 5 '^ERROR' "$log"
  fi
  grep -m 1 'candidates wrong' "$log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
