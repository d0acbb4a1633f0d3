#!/bin/bash
# Builds the transform engine unit bench with Verilator, runs it on the model's vectors and
# checks that it rejects the corrupted forward row vectors.
# Usage: tests/unit/engine/run.sh, from the repository root.
set -u
cd "$(dirname "$0")/../../.."

build=build/engine/verilator
mkdir -p build/engine

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top rdo_engine_tb -f tests/unit/engine/files.f --Mdir "$build" -o rdo_engine_tb > "$build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build.log"
  echo "FAIL build (see $build.log)"
  exit 1
fi

failed=0

# model vectors
log=build/engine/vectors.log
timeout 300 "$build/rdo_engine_tb" > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^PASS rdo_engine" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then
  echo "PASS model vectors"
else
  failed=$((failed + 1))
  echo "FAIL model vectors (see $log)"
fi

# corrupted vectors must fail
log=build/engine/bad_vectors.log
timeout 300 "$build/rdo_engine_tb" +FORWARD_ROW=tests/cases/engine/bad_forward_row.hex > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "FAIL rdo_engine" "$log"; then
  echo "PASS corrupted vectors rejected"
else
  failed=$((failed + 1))
  echo "FAIL corrupted vectors were accepted (see $log)"
fi

[ $failed -eq 0 ]
