#!/bin/bash
# Builds the quantizer and SSE-and-rate unit benches with Verilator, writes vectors for each seed
# from the reference model and runs both benches on them.
# Usage: tests/unit/arith/run.sh [SEED ...], from the repository root.
set -u
cd "$(dirname "$0")/../../.."

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
benches=(quant sse_rate)
mkdir -p build/arith

failed=0
passed=0
for bench in "${benches[@]}"; do
  build="build/arith/verilator_$bench"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top "rdo_${bench}_tb" -f "tests/unit/arith/$bench.f" --Mdir "$build" -o "rdo_${bench}_tb" > "$build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 5 '%Error' "$build.log"
    echo "FAIL build of $bench (see $build.log)"
    failed=$((failed + ${#seeds[@]}))
  fi
done

for seed in "${seeds[@]}"; do
  vectors="build/arith/seed$seed"
  if ! python3 tests/unit/arith/gen_arith_vectors.py --seed "$seed" --out "$vectors" > "$vectors.log" 2>&1; then
    echo "FAIL vectors of seed $seed (see $vectors.log)"
    failed=$((failed + ${#benches[@]}))
    continue
  fi
  for bench in "${benches[@]}"; do
    binary="build/arith/verilator_$bench/rdo_${bench}_tb"
    log="build/arith/$bench.seed$seed.log"
    [ -x "$binary" ] || continue
    timeout 600 "$binary" "+vectors=$vectors/$bench.hex" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $bench seed $seed (see $log)"
    fi
    grep "^rdo_" "$log" | sed "s/^/seed $seed: /"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
