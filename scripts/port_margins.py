#!/usr/bin/env python3
"""Worst port slack by group from sign-off's timing, and how far each clock's arrival may move."""

import argparse
import os
import re
import sys

# Port groups by name: (group, clock, direction, pattern)
GROUPS = (
    ("res_ inputs", "clk", "in", r"^res_(valid|last|data\[\d+\])$"),
    ("res_ready", "clk", "out", r"^res_ready$"),
    ("coef_ready", "clk", "in", r"^coef_ready$"),
    ("coef_ outputs", "clk", "out", r"^coef_(valid|last|data\[\d+\])$"),
    ("md_ inputs", "clk", "in", r"^md_threshold(_block)?\[\d+\]$"),
    ("md_ outputs", "clk", "out", r"^md_(valid|no_winner|block\[\d+\]|candidate\[\d+\]|type\[\d+\]|cost\[\d+\])$"),
    ("AHB inputs", "hclk", "in", r"^(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hburst\[\d+\]|hprot\[\d+\]|hwdata\[\d+\]|hready)$"),
    ("AHB outputs", "hclk", "out", r"^(hrdata\[\d+\]|hreadyout|hresp|irq)$"),
    ("scan_in", "clk, hclk", "in", r"^scan_in\[\d+\]$"),
    ("scan_out", "clk", "out", r"^scan_out\[\d+\]$"),
)
UNBUDGETED = r"^(clk|hclk|rst_n|hresetn|scan_en)$"
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


class InputError(Exception):
    pass


def port_slacks(folder, mode, corner, side):
    """Worst slack (ps) of each port, from sign-off's slack lines of one mode and corner."""
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    worst = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] not in CHECKS[side]:
            continue
        if len(fields) != 7:
            raise InputError(f"{path}:{number}: cannot parse a slack line")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: slack '{fields[4]}' is no number")
        end, start = fields[5], fields[6]
        port = end if "/" not in end else start if "/" not in start else None
        if port is not None:
            worst[port] = min(slack, worst.get(port, slack))
    return worst


def group_of(port):
    for name, clock, direction, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    if re.match(UNBUDGETED, port):
        return None
    raise InputError(f"port {port} belongs to no group")


def table(folder, modes, run):
    rows = []
    limits = {}
    for mode in modes:
        setup = port_slacks(folder, mode, "SS", "max")
        hold = port_slacks(folder, mode, "FF", "min")
        for name, clock, direction, pattern in GROUPS:
            setups = [slack for port, slack in setup.items() if group_of(port) == name]
            holds = [slack for port, slack in hold.items() if group_of(port) == name]
            if not setups and not holds:
                continue
            worst_setup = min(setups) if setups else None
            worst_hold = min(holds) if holds else None
            rows.append((mode, name, direction, clock, worst_setup, worst_hold))
            # A later clock at the lane's pin helps input setup and costs input hold, and the
            # other way round for outputs
            for each in clock.split(", "):
                late, early = limits.setdefault((mode, each), [None, None])
                if direction == "in":
                    late = worst_hold if late is None or (worst_hold is not None and worst_hold < late) else late
                    early = worst_setup if early is None or (worst_setup is not None and worst_setup < early) else early
                else:
                    late = worst_setup if late is None or (worst_setup is not None and worst_setup < late) else late
                    early = worst_hold if early is None or (worst_hold is not None and worst_hold < early) else early
                limits[mode, each] = [late, early]
        if not any(row[0] == mode for row in rows):
            raise InputError(f"{mode}: no port slack found")

    fmt = lambda value: "-" if value is None else f"{value:.1f}"
    window = lambda setup, hold: None if setup is None or hold is None else setup + hold
    first = [(mode, f"``{name}``" if " " not in name else re.sub(r"^(\w+_) ", r"``\1`` ", name), direction, clock,
              fmt(worst_setup), fmt(worst_hold), fmt(window(worst_setup, worst_hold)))
             for mode, name, direction, clock, worst_setup, worst_hold in rows]
    second = [(mode, f"``{clock}``", f"{fmt(late)} ps", f"{fmt(early)} ps")
              for (mode, clock), (late, early) in sorted(limits.items())]
    lines = (rst_table(("Mode", "Ports", "Dir", "Clock", "Setup at SS", "Hold at FF", "Window"), first) + [""]
             + rst_table(("Mode", "Clock", "May arrive later by", "May arrive earlier by"), second))
    return lines, rows


PENDING_KEY = "port-tolerance"


def short_of(rows, tolerance):
    """Each group's side whose slack falls under the clock tolerance."""
    misses = []
    for mode, name, direction, clock, worst_setup, worst_hold in rows:
        for side, value in (("setup at SS", worst_setup), ("hold at FF", worst_hold)):
            if value is not None and value < tolerance:
                misses.append(f"{mode} {name} {side} {value:.1f} ps is under the tolerance of {tolerance:g} ps")
    return misses


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def replace_block(text, lines, run):
    begin = ".. Table of port margins: generated by scripts/port_margins.py, do not edit"
    end = ".. End of the table of port margins"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if len(pattern.findall(text)) != 1:
        raise InputError(f"the chapter has no single block '{begin}'")
    body = [begin, f".. (from the timing of sign-off run {run})", ""] + lines + ["", end]
    return pattern.sub(lambda match: "\n".join(body), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (build/signoff/NAME/timing)")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--run", required=True, help="the sign-off run that wrote the timing")
    parser.add_argument("--rst", required=True, help="the chapter whose table is written or checked")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--tolerance", type=float,
                        help="ps of setup and hold that every group must keep, so that the clock may move that far")
    parser.add_argument("--pending", default="signoff/pending",
                        help="listed misses; a row port-tolerance lets the tolerance's misses pass as listed")
    args = parser.parse_args()

    try:
        text = open(args.rst).read() if os.path.isfile(args.rst) else None
        if text is None:
            raise InputError(f"missing input {args.rst}")
        lines, rows = table(args.signoff, args.modes, args.run)
        updated = replace_block(text, lines, args.run)
    except InputError as error:
        print(f"port margins: {error} FAIL")
        return 1
    if args.tolerance is not None:
        try:
            listed = PENDING_KEY in {line.split()[0] for line in open(args.pending) if line.strip()}
        except OSError:
            listed = False
        misses = short_of(rows, args.tolerance)
        for miss in misses:
            print(f"port margins: {miss} " + (f"listed in {args.pending} as {PENDING_KEY}" if listed else "FAIL"))
        if misses:
            return 0 if listed else 1
        if listed:
            print(f"port margins: every group keeps {args.tolerance:g} ps, but {args.pending} still lists "
                  f"{PENDING_KEY} FAIL")
            return 1
        print(f"port margins: every group keeps {args.tolerance:g} ps of setup and hold in "
              f"{', '.join(args.modes)} PASS")
        return 0
    if args.check:
        if updated != text:
            print(f"port margins: the table of {args.rst} differs from sign-off's timing FAIL")
            return 1
        print(f"port margins: the table of {args.rst} matches sign-off's timing PASS")
        return 0
    with open(args.rst, "w") as handle:
        handle.write(updated)
    print(f"port margins: wrote the table into {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
