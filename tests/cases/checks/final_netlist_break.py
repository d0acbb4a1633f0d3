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


def break_spare_reset(text):
    """Take the first spare reset flop out of reset: RESETN on its cluster's high tie."""
    match = re.search(r"^\s*DFFASRHQN\w+\s+(spare_(\d+)_\d+_\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit("final_netlist_break: no spare reset flop")
    pin = re.search(r"\.RESETN\((spare_\d+_low)\)", match.group(3))
    if not pin:
        raise SystemExit(f"final_netlist_break: {match.group(1)}/RESETN is not on its low tie")
    start = match.start(3) + pin.start(1)
    print(f"spare_reset: {match.group(1)}/RESETN on spare_{match.group(2)}_high")
    return text[:start] + f"spare_{match.group(2)}_high" + text[match.start(3) + pin.end(1):]


def break_spare_chain(text):
    """Stitch the first spare scan flop into a chain: it takes the scan input of a chain flop in the
    middle of the netlist and drives that flop's scan input from its QN."""
    spare = re.search(r"^\s*SDFH\w+\s+(spare_\d+_\d+_\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not spare:
        raise SystemExit("final_netlist_break: no spare scan flop")
    spare_input = re.search(r"\.SI\((spare_\d+_low)\)", spare.group(2))
    if not spare_input or ".QN(" in spare.group(2):
        raise SystemExit(f"final_netlist_break: {spare.group(1)} is not tied with QN open")
    chain = [match for match in re.finditer(r"^\s*SDFH\w+\s+(?!spare_)(\S+)\s*\((.*?)\);", text, re.M | re.S)
             if re.search(r"\.SI\(([^)']+)\)", match.group(2))]
    if not chain:
        raise SystemExit("final_netlist_break: no chain flop with a scan input net")
    flop = chain[len(chain) // 2]
    flop_input = re.search(r"\.SI\(([^)']+)\)", flop.group(2))
    net = flop_input.group(1).strip()
    print(f"spare_chain: {spare.group(1)} takes SI from {net} and drives {flop.group(1)}/SI from its QN")
    edits = [(flop.start(2) + flop_input.start(1), flop.start(2) + flop_input.end(1), "spare_chain_link"),
             (spare.start(2) + spare_input.start(1), spare.start(2) + spare_input.end(1), net),
             (spare.end(2), spare.end(2), ",\n    .QN(spare_chain_link)")]
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return re.sub(r"^(\s*)wire\b", r"\1wire spare_chain_link;\n\1wire", text, count=1, flags=re.M)


def break_revision(text):
    """Cross the wired tie cells of revision bits 0 and 1, which then read the wrong bits."""
    nets = []
    for bit in (0, 1):
        for side, pin in (("high", "H"), ("low", "L")):
            match = re.search(r"\\u_regfile\.g_revision\[%d\]\.u_%s\s*\(\s*\.%s\(([^)]+)\)" % (bit, side, pin), text)
            if not match:
                raise SystemExit(f"final_netlist_break: no tie cell u_high or u_low of revision bit {bit}")
            load = re.search(r"\.\w+\(%s\)" % re.escape(match.group(1).strip()), text[:match.start()] + text[match.end():])
            if load:
                nets.append((match.start(1), match.end(1), match.group(1).strip()))
    if len(nets) != 2:
        raise SystemExit(f"final_netlist_break: {len(nets)} wired tie cells on bits 0 and 1")
    (start0, end0, net0), (start1, end1, net1) = sorted(nets)
    print(f"revision: the wired tie cells of bits 0 and 1 drive {net1} and {net0}")
    return text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=("scan", "reset", "slvt", "spare_reset", "spare_chain", "revision"), required=True)
    parser.add_argument("--port", default="coef_valid", help="the control output that the reset fault cuts")
    parser.add_argument("--chain-flop", type=int, default=None,
                        help="how many scan flops behind hold buffers to pass over first (default: half)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.fault == "scan":
        text = break_scan(text, args.chain_flop)
    elif args.fault == "reset":
        text = break_reset(text, args.port)
    elif args.fault == "spare_reset":
        text = break_spare_reset(text)
    elif args.fault == "spare_chain":
        text = break_spare_chain(text)
    elif args.fault == "revision":
        text = break_revision(text)
    else:
        text = break_slvt(text, 0.3)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
