#!/usr/bin/env python3
"""Two-state Verilog models of the ASAP7 cells, built from their Liberty functions."""

import os
import re
import subprocess
import sys

FLAVOURS = ("RVT", "LVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))

# Liberty gives the clock gate no function, so it gets this one: a latch open while CLK is low
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def liberty_files():
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in FLAVOURS:
        for group, date in GROUPS:
            files.append(f"{library}/asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz")
        files.append(f"{library}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"cell_models: missing {missing[0]}")
    return files


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_models.py OUT.v")
    out = sys.argv[1]
    files = liberty_files()
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files) + f"write_verilog -noattr {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))

    gates = set()
    for path in files:
        if "_SEQ_" in path:
            gates |= set(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", open(path).read()))
    defined = set(re.findall(r"^module\s+(\w+)", open(out).read(), re.M))
    if not gates or gates & defined:
        raise SystemExit("cell_models: unexpected clock gate cells in Liberty")
    with open(out, "a") as handle:
        for name in sorted(gates):
            handle.write(CLOCK_GATE.format(name=name))
    print(f"cell_models: {len(defined) + len(gates)} cells in {out}")


if __name__ == "__main__":
    main()
