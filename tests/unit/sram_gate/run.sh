#!/bin/bash
# Runs the SRAM wrappers with their macro clock gates against the ungated ones of release 1.0.1
# (commit c2ab601, or REF) in Verilator and in the four-state simulator.
# Usage: tests/unit/sram_gate/run.sh [REF], from the repository root.
set -u
cd "$(dirname "$0")/../../.."

reference=${1:-c2ab601}
build=build/sram_gate
mkdir -p "$build"

# Reference wrappers, renamed
for name in rdo_sram_2p_128x64 rdo_sram_2p_64x64 rdo_sram_1p_128x64; do
  if ! git show "$reference:rtl/$name.sv" > "$build/$name.sv.tmp"; then
    echo "no rtl/$name.sv in $reference"
    exit 1
  fi
  sed "s/^module rdo_sram_/module ref_sram_/" "$build/$name.sv.tmp" > "$build/ref_${name#rdo_}.sv"
  rm "$build/$name.sv.tmp"
done

cat > "$build/files.f" <<LIST
rtl/rdo_pkg.sv
tests/unit/infra/rdo_sram_fault_pkg.sv
tests/unit/infra/asap7_cells.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
models/fakeram7_128x64.sv
rtl/rdo_clock_gate.sv
rtl/rdo_collar_2p.sv
rtl/rdo_collar_1p.sv
rtl/rdo_sram_2p_128x64.sv
rtl/rdo_sram_2p_64x64.sv
rtl/rdo_sram_1p_128x64.sv
$build/ref_sram_2p_128x64.sv
$build/ref_sram_2p_64x64.sv
$build/ref_sram_1p_128x64.sv
tests/unit/sram_gate/sram_gate_tb.sv
LIST

failed=0
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sram_gate_tb -f "$build/files.f" --Mdir "$build/verilator" -o sram_gate_tb > "$build/verilator.log" 2>&1; then
  grep -m 5 '%Error' "$build/verilator.log"
  echo "build failed"
  exit 1
fi
for seed in 1 2 3; do
  log="$build/verilator.seed$seed.log"
  "$build/verilator/sram_gate_tb" "+seed=$seed" > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q "%Error" "$log"; then
    echo "verilator seed $seed PASS"
  else
    echo "verilator seed $seed FAIL ($log)"
    failed=$((failed + 1))
  fi
done
log="$build/four_state.log"
if tools/sim4.sh "$build/four_state" "$build/files.f" sram_gate_tb 1ns/1ps +seed=4 > "$log" 2>&1 \
    && grep -q '^BENCH PASS' "$log"; then
  echo "four-state seed 4 PASS"
else
  echo "four-state seed 4 FAIL ($log)"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ]
