#!/usr/bin/env bash
# Four-state reset check of the lane in poppy, on the RTL or on a netlist.
# Usage: tools/reset_xcheck.sh OUT_DIR SOURCE...   (sources: RTL or netlist, with the macro models)
set -euo pipefail

out=$1
shift
if [ $# -eq 0 ]; then
    echo "reset_xcheck: no sources given" >&2
    exit 1
fi
for source in "$@"; do
    if [ ! -f "$source" ]; then
        echo "reset_xcheck: missing $source" >&2
        exit 1
    fi
done
mkdir -p "$out"

# Kit cell models for every flavour in use. The kit ships RVT models only, so the LVT and SLVT
# ones are renamed copies, which behave the same.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=()
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    cells+=("$file")
    for flavour in L SL; do
        copy=$out/$(basename "$file" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        cells+=("$copy")
    done
done

{
    for file in "${cells[@]}"; do
        echo "-v $file"
    done
    printf '%s\n' "$@"
    echo tb/rdo_tb_pkg.sv
    echo tests/xcheck/rdo_lane_xcheck_tb.sv
} > "$out/files.f"

status=0
poppy sim -f "$out/files.f" -nospecify --top rdo_lane_xcheck_tb 2>&1 | tee "$out/xcheck.log" || status=$?
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
    echo "reset_xcheck: FAIL (exit $status, log $out/xcheck.log)"
    exit 1
fi
