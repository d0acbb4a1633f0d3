#!/usr/bin/env python3
"""Tables of the Integration chapter, written from a built hand-off set and its read-back."""

import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("ss", "ff")
CLOCKS = ("clk", "hclk")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return open(path).read()


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# Hand-off files

def lef_figures(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    signal = [name for name, body in pins if not re.search(r"USE\s+(POWER|GROUND)", body)]
    straps = {}
    for name, body in pins:
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        layers = set(re.findall(r"LAYER\s+(\w+)", body))
        if not rects or len(layers) != 1:
            raise InputError(f"{path}: supply pin {name} has {len(rects)} shapes on {len(layers)} layers")
        straps[name] = (layers.pop(), sorted(rects))
    if set(straps) != {"VDD", "VSS"}:
        raise InputError(f"{path}: supply pins {sorted(straps)}, not VDD and VSS")
    return float(size.group(1)), float(size.group(2)), len(signal), straps


def strap_line(name, layer, rects):
    widths = {round(x1 - x0, 3) for x0, y0, x1, y1 in rects}
    spans = {(y0, y1) for x0, y0, x1, y1 in rects}
    starts = [x0 for x0, y0, x1, y1 in rects]
    pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
    if len(widths) != 1 or len(spans) != 1 or len(pitches) > 1:
        raise InputError(f"supply pin {name}: straps of unequal width, length or pitch")
    (y0, y1), = spans
    pitch = f" at a {pitches.pop():.1f} um pitch" if pitches else ""
    return (f"{len(rects)} straps on {layer}, {widths.pop():.1f} um wide{pitch}, y = {y0:.3f} to {y1:.3f} um, "
            f"first at x = {starts[0]:.2f} um")


def liberty_figures(path):
    text = read_text(path)
    area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", text, re.M)
    if not area:
        raise InputError(f"{path}: no cell area")
    paths = {}
    for clock in CLOCKS:
        pin = re.search(r"^\s*pin\s*\(\s*\"?" + clock + r"\"?\s*\)\s*\{(.*?)^\s{4}\}", text, re.M | re.S)
        if not pin:
            raise InputError(f"{path}: no pin {clock}")
        for kind in ("min", "max"):
            arc = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\s*\(\w+\)\s*\{\s*"
                            r"values\s*\(\s*\"([-\d.]+)", pin.group(1), re.S)
            if not arc:
                raise InputError(f"{path}: pin {clock} has no {kind}_clock_tree_path")
            paths[clock, kind] = float(arc.group(1))
    return float(area.group(1)), paths


def arrivals(path):
    rows = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            raise InputError(f"{path}: cannot parse '{line}'")
        rows[words[0]] = tuple(float(word) for word in words[2:5])
    if set(rows) != set(CLOCKS):
        raise InputError(f"{path}: clocks {sorted(rows)}")
    return rows


def readback(path):
    text = read_text(path)
    if not re.search(r"^views: 0 items failed$", text, re.M):
        raise InputError(f"{path}: the read-back did not pass")
    netlists = {}
    for kind, name, cells, macros, scan, fill in re.findall(
            r"^netlist (full|sim) +(\S+): (\d+) cells, (\d+) macros, (\d+) scan flops, (\d+) taps", text, re.M):
        netlists[kind] = (name, int(cells), int(macros), int(scan), int(fill))
    models = {}
    for view, optimistic, pessimistic in re.findall(
            r"^model (\w+) +against the netlist: at most ([\d.]+) ps optimistic and ([\d.]+) ps pessimistic", text, re.M):
        models[view] = (float(optimistic), float(pessimistic))
    sdcs = {}
    for view, inputs, outputs in re.findall(
            r"^sdc (\w+_\w+) +stand-alone against the helper: inputs within ([\d.]+) ps, outputs within ([\d.]+) ps",
            text, re.M):
        sdcs[view] = max(float(inputs), float(outputs))
    drivers = 0.0
    for line in text.splitlines():
        words = line.split()
        if len(words) == 8 and words[0] in MODES and words[1] in CORNERS and words[3] in ("setup", "hold"):
            if words[5] != "-" and words[6] != "-":
                drivers = max(drivers, abs(float(words[5]) - float(words[6])))
    views = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    if set(netlists) != {"full", "sim"} or set(models) != set(views) or set(sdcs) != set(views):
        raise InputError(f"{path}: the netlist, model or sdc lines are incomplete")
    return netlists, models, sdcs, drivers


def scan_figures(path):
    text = read_text(path)
    chains = re.findall(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+) (\S+) ([01])$", text, re.M)
    gates = re.search(r"^# Clock gates: (\d+) ICG cells", text, re.M)
    off = re.search(r"^# Off the chains: (\d+) flops", text, re.M)
    if not chains or not gates or not off:
        raise InputError(f"{path}: no chain lines, clock gate count or off-chain count")
    return [(int(c), int(f), int(l), k, int(i)) for c, _, _, f, l, k, i in chains], int(gates.group(1)), \
        int(off.group(1))


# Tables

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def figures_table(handoff, views, top):
    width, height, signal, straps = lef_figures(os.path.join(handoff, f"{top}.lef"))
    netlists, models, sdcs, drivers = readback(os.path.join(views, "readback.txt"))
    areas = {}
    for mode in MODES:
        for corner in CORNERS:
            areas[mode, corner] = liberty_figures(os.path.join(handoff, f"{top}_{mode}_{corner}.lib"))[0]
    if len(set(areas.values())) != 1:
        raise InputError("the Liberty models give different areas")
    full, sim = netlists["full"], netlists["sim"]
    rows = [
        ("block", f"{width:.2f} x {height:.2f} um", f"{top}.lef"),
        ("signal pins", f"{signal}", f"{top}.lef"),
        ("VDD", strap_line("VDD", *straps["VDD"]), f"{top}.lef"),
        ("VSS", strap_line("VSS", *straps["VSS"]), f"{top}.lef"),
        ("Liberty area", f"{number(areas['func', 'ss'])} um2 of standard cells, in each of the six models",
         f"{top}_MODE_CORNER.lib"),
        ("standard cells", f"{full[1]:,} with taps, fillers and decaps ({full[4]:,} of them), {sim[1]:,} without",
         f"{top}.v, {top}.sim.v"),
        ("macros", f"{sim[2]}", f"{top}.sim.v"),
        ("scan flops", f"{sim[3]:,}", f"{top}.sim.v"),
    ]
    for mode in MODES:
        for corner in CORNERS:
            optimistic, pessimistic = models[f"{mode}_{corner}"]
            rows.append((f"model {mode} {corner.upper()}",
                         f"at most {optimistic:.1f} ps optimistic, {pessimistic:.1f} ps pessimistic at the sampled ports",
                         f"{top}_{mode}_{corner}.lib"))
    rows.append(("stand-alone SDC", f"within {max(sdcs.values()):.1f} ps of the project's constraints at every sampled "
                 "port, mode and corner", f"{top}.MODE.sdc"))
    rows.append(("port drivers", f"the budgets' drivers move the netlist's slack at a sampled port by at most "
                 f"{drivers:.1f} ps", f"{top}.MODE.sdc"))
    return table(("Item", "Value", "From"), rows)


def clocks_table(handoff, views, top):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            means = arrivals(os.path.join(views, f"{mode}_{corner}.arrivals"))
            paths = liberty_figures(os.path.join(handoff, f"{top}_{mode}_{corner}.lib"))[1]
            for clock in CLOCKS:
                mean, early, late = means[clock]
                rows.append((f"``{clock}``", mode, corner.upper(), number(mean),
                             f"{number(paths[clock, 'min'])} to {number(paths[clock, 'max'])}",
                             f"{number(early)} to {number(late)}"))
    return table(("Clock", "Mode", "Corner", "Mean arrival", "Tree path, min to max", "Helper's register, early to late"),
                 rows)


def scan_table(handoff, top):
    chains, gates, off = scan_figures(os.path.join(handoff, f"{top}.scan"))
    lengths = sorted({flops for _, flops, _, _, _ in chains})
    counts = ", ".join(f"{sum(1 for chain in chains if chain[1] == length)} of {length:,}" for length in lengths)
    inverting = [f"chain {number_}" for number_, _, _, _, inverted in chains if inverted]
    mixed = [f"chain {number_} ({' then '.join(f'``{clock}``' for clock in clocks.split(','))}, "
             f"{latches} lockup latch{'es' if latches > 1 else ''})"
             for number_, _, latches, clocks, _ in chains if "," in clocks or latches]
    clocks_only = sorted({f"``{clocks}``" for _, _, latches, clocks, _ in chains if "," not in clocks and not latches})
    rows = [
        ("chains", f"{len(chains)}, ``scan_in[i]`` to ``scan_out[i]``"),
        ("lengths", f"{lengths[0]:,} to {lengths[-1]:,} flops ({counts}), {sum(chain[1] for chain in chains):,} in all"),
        ("clocks", f"{'; '.join(mixed) or 'no chain changes clock'}; every other chain on {' or '.join(clocks_only)} alone"),
        ("inverting chains", ", ".join(inverting) or "none"),
        ("clock gates", f"{gates}, test enable on ``scan_en``"),
        ("off the chains", f"{off} flops without a scan twin"),
    ]
    return table(("Item", "Value"), rows)


BLOCKS = {
    "hand-off figures": lambda args: figures_table(args.handoff, args.views, args.top),
    "clock arrivals": lambda args: clocks_table(args.handoff, args.views, args.top),
    "scan figures": lambda args: scan_table(args.handoff, args.top),
}


def replace_block(text, name, lines, run):
    begin = f".. Table of {name}: generated by scripts/integration_tables.py, do not edit"
    end = f".. End of the table of {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if len(pattern.findall(text)) != 1:
        raise InputError(f"the chapter has no single block '{begin}'")
    body = [begin, f".. (from the hand-off set of run {run})", ""] + lines + ["", end]
    return pattern.sub(lambda match: "\n".join(body), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--views", required=True, help="the folder of arrivals and read-back")
    parser.add_argument("--top", default="rdo_lane")
    parser.add_argument("--run", required=True, help="the run that built the hand-off set")
    parser.add_argument("--rst", required=True, help="the chapter to update")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    args = parser.parse_args()

    try:
        text = read_text(args.rst)
        updated = text
        for name, build in BLOCKS.items():
            updated = replace_block(updated, name, build(args), args.run)
    except InputError as error:
        print(f"integration tables: {error} FAIL")
        return 1

    if args.check:
        if updated != text:
            old, new = text.splitlines(), updated.splitlines()
            for index, (a, b) in enumerate(zip(old, new)):
                if a != b:
                    print(f"integration tables: {args.rst} line {index + 1} differs from the hand-off set:")
                    print(f"  chapter: {a.strip()}")
                    print(f"  built:   {b.strip()}")
                    break
            print(f"integration tables: {args.rst} differs from the hand-off set FAIL")
            return 1
        print(f"integration tables: {len(BLOCKS)} tables of {args.rst} match the hand-off set PASS")
        return 0
    with open(args.rst, "w") as handle:
        handle.write(updated)
    print(f"integration tables: wrote {len(BLOCKS)} tables into {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
