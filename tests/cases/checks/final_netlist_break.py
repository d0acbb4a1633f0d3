#!/usr/bin/env python3
"""A copy of the final netlist with one fault, for the self-test of the checks that read it."""

import argparse
import re
import sys


def break_scan(text, chain_flop):
    """Tie the scan input of a flop behind a hold buffer low, so that its chain shifts zeros from there."""
    drivers = {net: name for name, net in re.findall(r"^\s*BUF\w+\s+(hold\d+)\s*\(\s*\.A\([^)]*\)\s*,\s*\.Y\(([^)]+)\)\)",
                                                       text, re.M)}
    candidates = []
    for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        scan_input = re.search(r"\.SI\(([^)]+)\)", match.group(2))
        if scan_input and scan_input.group(1).strip() in drivers:
            candidates.append((match, scan_input))
    if not candidates:
        raise SystemExit("final_netlist_break: no scan flop behind a hold buffer")

    # The middle one by default, so that the fault lies inside a chain however many there are
    if chain_flop is None:
        chain_flop = len(candidates) // 2
    if chain_flop >= len(candidates):
        raise SystemExit(f"final_netlist_break: {len(candidates)} scan flops behind hold buffers, "
                         f"none left after passing over {chain_flop}")
    match, scan_input = candidates[chain_flop]
    start = match.start(2) + scan_input.start(1)
    end = match.start(2) + scan_input.end(1)
    print(f"scan: {match.group(1)} takes SI from 1'b0 in place of {drivers[scan_input.group(1).strip()]} "
          f"({chain_flop + 1} of {len(candidates)} scan flops behind hold buffers)")
    return text[:start] + "1'b0" + text[end:]


def break_reset(text, port):
    """Cut the driver of a control output, which then floats after reset."""
    pattern = re.compile(r"\.(Y|Q|QN)\(" + re.escape(port) + r"\)")
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"final_netlist_break: no single driver of {port}")
    print(f"reset: the driver of {port} drives {port}_cut")
    text = pattern.sub(lambda match: f".{match.group(1)}({port}_cut)", text)
    return re.sub(r"^(\s*)wire\b", r"\1wire " + port + r"_cut;\n\1wire", text, count=1, flags=re.M)


def break_slvt(text, share):
    """Give every n-th standard cell its SLVT twin, about the share given."""
    step = max(1, round(1 / share))
    count = 0
    changed = 0

    def swap(match):
        nonlocal count, changed
        count += 1
        if count % step:
            return match.group(0)
        changed += 1
        return match.group(1) + "_ASAP7_75t_SL"

    text = re.sub(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_(?:R|L)\b", swap, text, flags=re.M)
    print(f"slvt: {changed} of {count} cells swapped to SLVT")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=("scan", "reset", "slvt"), required=True)
    parser.add_argument("--port", default="coef_valid", help="the control output that the reset fault cuts")
    parser.add_argument("--chain-flop", type=int, default=None,
                        help="how many scan flops behind hold buffers to pass over first (default: half)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.fault == "scan":
        text = break_scan(text, args.chain_flop)
    elif args.fault == "reset":
        text = break_reset(text, args.port)
    else:
        text = break_slvt(text, 0.3)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
