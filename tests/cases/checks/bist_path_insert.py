#!/usr/bin/env python3
"""Copy of a flat netlist with cells put between one read-data pin of a macro and its loads.

--cell mux puts an AO22x1 in, wired as a 2:1 multiplexer with a tied select, the way BIST
logic would sit in the path (the kit has no MUX2 cell, and synthesis maps multiplexers to AO22).
--cell inverters puts two INVx1 in series, which the check must accept.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="the macro's instance name")
    parser.add_argument("--pin", required=True, help="its read-data bus, for example rd_out")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--cell", choices=("mux", "inverters"), required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"cannot read the netlist: {error}")
    header = re.search(r"^\s*\w+\s+\\" + re.escape(args.instance) + r"\s+\(", text, re.M)
    if not header:
        sys.exit(f"no instance {args.instance} in {args.netlist}")
    end = text.index(";", header.end())
    statement = text[header.start():end]
    bus = re.search(r"\." + re.escape(args.pin) + r"\(\{([^}]*)\}\)", statement)
    if not bus:
        sys.exit(f"{args.instance} has no concatenation on {args.pin}")
    nets = [net.strip() for net in bus.group(1).split(",")]
    position = len(nets) - 1 - args.bit
    if not 0 <= position < len(nets):
        sys.exit(f"{args.pin} has {len(nets)} bits, not bit {args.bit}")

    # The pin drives a new net, and the inserted cells drive the old one
    old = nets[position]
    nets[position] = "selftest_pin"
    changed = statement[:bus.start(1)] + ",\n    ".join(nets) + statement[bus.end(1):]
    wrapper = args.instance.rsplit(".", 1)[0]
    if args.cell == "mux":
        wires = ["selftest_pin", "selftest_select", "selftest_select_n", "selftest_pattern"]
        cells = [
            "TIELOx1_ASAP7_75t_R selftest_tie_select (.L(selftest_select));",
            "TIEHIx1_ASAP7_75t_R selftest_tie_select_n (.H(selftest_select_n));",
            "TIELOx1_ASAP7_75t_R selftest_tie_pattern (.L(selftest_pattern));",
            f"AO22x1_ASAP7_75t_R \\{wrapper}.u_collar.selftest_mux  (.A1(selftest_pin), .A2(selftest_select_n),"
            f" .B1(selftest_pattern), .B2(selftest_select), .Y({old}));",
        ]
    else:
        wires = ["selftest_pin", "selftest_between"]
        cells = [
            "INVx1_ASAP7_75t_R selftest_inverter_1 (.A(selftest_pin), .Y(selftest_between));",
            f"INVx1_ASAP7_75t_R selftest_inverter_2 (.A(selftest_between), .Y({old}));",
        ]

    first_wire = text.index("\n wire ")
    closing = text.rindex("endmodule")
    out = (text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:header.start()]
           + changed + text[end:closing] + "".join(f" {cell}\n" for cell in cells) + text[closing:])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"{args.out}: {args.cell} between {args.instance} {args.pin}[{args.bit}] and net {old}")


if __name__ == "__main__":
    main()
