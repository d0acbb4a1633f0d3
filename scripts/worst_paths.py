#!/usr/bin/env python3
"""Worst setup and hold path over every mode and corner of a sign-off run, from its timing reports."""

import argparse
import json
import os
import re
import sys

SIDES = (("setup", "max", "setup.rpt"), ("hold", "min", "hold.rpt"))
FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_([A-Za-z]+)_ns$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LIMIT_EDGE = re.compile(r"^(max|min)_delay$")
CLOCK_ROWS = ("clock source latency", "clock network delay (ideal)", "clock network delay (propagated)")
LARGEST = 3


class InputError(Exception):
    pass


class Row:
    def __init__(self, numbers, edge, text, line):
        self.numbers = numbers
        self.text = text
        self.line = line
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.driver = len(numbers) == 5
        self.edge = edge if len(numbers) >= 3 else None
        self.pin = text.split(" (")[0] if self.edge else None
        self.cell = text[len(self.pin) + 2:-1] if self.edge and text.endswith(")") and " (" in text else ""


def parse_row(text, where):
    """One line of a path table: its numbers, the transition and the description."""
    tokens = text.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else None
    label = " ".join(tokens)
    if not label or len(numbers) not in ((2, 3, 5) if edge else (1, 2)):
        raise InputError(f"{where}: cannot parse '{text.strip()}'")
    return Row(numbers, edge, label, where)


def clock_of(text):
    found = re.search(r"clocked by (\S+?)\)", text)
    return found.group(1) if found else None


def split_paths(path):
    """The text of each reported path, as (line number, lines), with the headers checked."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    blocks = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("Startpoint: "):
            blocks.append((number, []))
        if blocks:
            blocks[-1][1].append(line)
        elif line.strip() and not line.startswith(("[WARNING", "[INFO")):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}' before the first path")
    if not blocks:
        raise InputError(f"{path}: no path")
    return blocks


def parse_path(path, first, lines, side):
    """Clocks, arrival times and the slack terms of one full_clock_expanded path."""
    where = lambda offset: f"{path}:{first + offset}"
    header = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        key, _, value = line.partition(": ")
        if key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            header[key] = value.strip()
            last = key
        elif line.startswith(" ") and line.strip().startswith("(") and last in ("Startpoint", "Endpoint"):
            header[last] += " " + line.strip()
        elif line.strip():
            raise InputError(f"{where(index)}: cannot parse '{line.strip()}' in a path header")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise InputError(f"{where(0)}: the path has no '{key}' line")
    if header["Path Type"] != side:
        raise InputError(f"{where(0)}: path type {header['Path Type']} in a {side} report")
    if index + 1 >= len(lines) or not lines[index + 1].startswith("----"):
        raise InputError(f"{where(index)}: the path has no table")
    index += 2

    # Arrival and required parts, each closed by its own total
    parts = {"data arrival time": [], "data required time": []}
    totals = {}
    current = []
    for label in parts:
        while True:
            if index >= len(lines):
                raise InputError(f"{where(index - 1)}: the path ends before its '{label}'")
            text = lines[index]
            index += 1
            if not text.strip():
                continue
            row = parse_row(text, where(index - 1))
            if row.text == label and len(row.numbers) == 1:
                totals[label] = row.time
                break
            current.append(row)
        parts[label] = current
        current = []

    # Summary: required, arrival and the slack
    summary = {}
    while index < len(lines) and "slack" not in summary:
        text = lines[index]
        index += 1
        if not text.strip() or text.startswith("----"):
            continue
        row = parse_row(text, where(index - 1))
        if row.text in ("data required time", "data arrival time"):
            summary[row.text] = row.time
        elif row.text in ("slack (MET)", "slack (VIOLATED)"):
            summary["slack"] = row.time
        else:
            raise InputError(f"{where(index - 1)}: cannot parse '{text.strip()}' in the slack summary")
    if "slack" not in summary:
        raise InputError(f"{where(index - 1)}: the path ends before its slack")

    arrival, required = parts["data arrival time"], parts["data required time"]
    if not arrival or not required:
        raise InputError(f"{where(0)}: the path has an empty arrival or required part")
    data_arrival, data_required = totals["data arrival time"], totals["data required time"]
    if abs(arrival[-1].time - data_arrival) > 6e-5 or abs(required[-1].time - data_required) > 6e-5:
        raise InputError(f"{where(0)}: the rows do not add up to the data arrival or required time")
    expected = data_required - data_arrival if side == "max" else data_arrival - data_required
    if abs(expected - summary["slack"]) > 1.6e-4:
        raise InputError(f"{where(0)}: slack {summary['slack']:.4f} is not the difference of "
                         f"required and arrival ({expected:.4f})")

    # Launch: clock edge, then the clock tree to the start point's clock pin or the budget's reference
    start = header["Startpoint"].split(" (")[0]
    launch_edge, launch_clock, launch_at = 0.0, clock_of(header["Startpoint"]), None
    external = None
    stages = []
    for position, row in enumerate(arrival):
        if launch_at is not None:
            if row.edge:
                stages.append(row)
            elif row.text == "input external delay":
                raise InputError(f"{row.line}: input external delay inside the data path")
            else:
                raise InputError(f"{row.line}: cannot place '{row.text}' in the data path")
            continue
        edge = CLOCK_EDGE.match(row.text)
        if edge:
            launch_edge, launch_clock = row.time, f"{edge.group(1)}, {edge.group(2)} edge"
        elif row.text in CLOCK_ROWS:
            pass
        elif row.text == "input external delay":
            launch_at = arrival[position - 1].time if position else launch_edge
            external = row.delay
        elif row.edge and row.pin.startswith(start + "/"):
            launch_at = row.time
        elif not row.edge:
            raise InputError(f"{row.line}: cannot place '{row.text}' in the launch clock")
    if launch_at is None:
        raise InputError(f"{where(0)}: no clock pin of {start} and no input external delay in the arrival")

    # Capture: clock edge, the clock tree to the end point's clock pin, then the check's own terms
    capture_edge, capture_clock, capture_at = None, clock_of(header["Endpoint"]), None
    terms = []
    previous = None
    for row in required:
        edge = CLOCK_EDGE.match(row.text)
        if capture_at is None and (edge or LIMIT_EDGE.match(row.text)):
            capture_edge = row.time
            if edge:
                capture_clock = f"{edge.group(1)}, {edge.group(2)} edge"
            else:
                capture_clock = f"{row.text} (clock latency ignored)"
        elif capture_at is None and (row.edge or row.text in CLOCK_ROWS):
            pass
        elif row.edge:
            raise InputError(f"{row.line}: a pin after the capture clock's terms")
        else:
            if capture_at is None:
                capture_at = previous.time if previous is not None else 0.0
            terms.append((row.text, row.delay if row.delay is not None else row.time - previous.time))
        previous = row
    if capture_edge is None:
        raise InputError(f"{where(0)}: the required part has no clock edge or path delay limit")
    if capture_at is None:
        capture_at = required[-1].time

    return {
        "start": start,
        "end": arrival[-1].pin or header["Endpoint"],
        "group": header["Path Group"],
        "launch clock": launch_clock or "none",
        "capture clock": capture_clock or "none",
        "launch edge": launch_edge,
        "capture edge": capture_edge,
        "launch at": launch_at,
        "capture at": capture_at,
        "arrival": data_arrival,
        "required": data_required,
        "slack": summary["slack"],
        "external": external,
        "stages": stages,
        "terms": terms,
    }


def figures(folder):
    """Sign-off's worst slack of each side, mode and corner, in the order it lists them."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    try:
        report = json.load(open(path))
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot parse ({error})")
    values = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(values, dict):
        raise InputError(f"{path}: no figures")
    slacks = {}
    for name, value in values.items():
        found = FIGURE.match(name)
        if found:
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: figure {name} is no number")
            slacks[found.group(1), found.group(2), found.group(3)] = value
    for side, _, _ in SIDES:
        if not any(key[0] == side for key in slacks):
            raise InputError(f"{path}: no {side}_slack_MODE_CORNER_ns figures")
    return slacks


def worst_paths(folder):
    if not os.path.isdir(folder):
        raise InputError(f"missing folder {folder}")
    slacks = figures(folder)
    worst = {}
    for side, kind, name in SIDES:
        found = []
        for (figure_side, mode, corner), figure in slacks.items():
            if figure_side != side:
                continue
            path = os.path.join(folder, "timing", mode, corner, name)
            paths = [parse_path(path, first, lines, kind) for first, lines in split_paths(path)]
            best = min(paths, key=lambda each: each["slack"])
            # The report rounds to 0.1 ps, the figure does not
            if abs(best["slack"] - figure) > 6e-5:
                raise InputError(f"{path}: worst slack {best['slack']:.4f} ns, but sign-off's "
                                 f"{side}_slack_{mode}_{corner}_ns is {figure:.6f} ns")
            found.append((mode, corner, best))
        worst[side] = found
    return worst


def excerpt(side, found):
    mode, corner, path = min(found, key=lambda each: each[2]["slack"])
    ps = lambda value: value * 1000.0
    same = [f"{other_mode} {other_corner}" for other_mode, other_corner, other in found
            if (other_mode, other_corner) != (mode, corner) and other["start"] == path["start"]
            and other["end"] == path["end"] and other["slack"] == path["slack"]]
    also = f" (the same path in {', '.join(same)})" if same else ""
    lines = [f"worst {side}: {mode} {corner}, slack {ps(path['slack']):+.1f} ps{also}",
             f"  start    {path['start']} ({path['launch clock']})",
             f"  end      {path['end']} ({path['capture clock']})",
             f"  group    {path['group']}",
             f"  launch clock arrival   {ps(path['launch at']):7.1f} ps    "
             f"capture clock arrival  {ps(path['capture at']):7.1f} ps",
             f"  data arrival           {ps(path['arrival']):7.1f} ps    "
             f"data required          {ps(path['required']):7.1f} ps"]

    # Terms of the slack, as they add up to it
    sign = 1.0 if side == "setup" else -1.0
    launch_latency = path["launch at"] - path["launch edge"]
    capture_latency = path["capture at"] - path["capture edge"]
    data = path["arrival"] - path["launch at"] - (path["external"] or 0.0)
    terms = [(sign * (path["capture edge"] - path["launch edge"]), "capture edge after launch edge"),
             (sign * (capture_latency - launch_latency),
              f"clock skew (capture {ps(capture_latency):.1f}, launch {ps(launch_latency):.1f} ps after the edge)")]
    terms += [(sign * value, text) for text, value in path["terms"]]
    if path["external"] is not None:
        terms.append((-sign * path["external"], "input external delay"))
    cells = [row for row in path["stages"] if row.driver and row.cell not in ("in", "out")]
    terms.append((-sign * data, f"data path, {len(cells)} {'cell' if len(cells) == 1 else 'cells'} and wires"))
    lines.append("  slack is spent on (ps):")
    lines += [f"    {ps(value) + 0.0:+8.1f}  {text}" for value, text in terms]
    largest = sorted(cells, key=lambda row: -row.delay)[:LARGEST]
    lines += [f"              {ps(row.delay):6.1f}  {row.pin} ({row.cell})" for row in largest]
    lines.append(f"    {ps(path['slack']):+8.1f}  slack")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's output folder, holding report.json and timing/")
    args = parser.parse_args()
    try:
        worst = worst_paths(args.folder)
    except InputError as error:
        print(f"worst paths: {error} FAIL")
        return 1
    except OSError as error:
        print(f"worst paths: cannot read {error.filename} ({error.strerror}) FAIL")
        return 1
    for number, (side, _, _) in enumerate(SIDES):
        if number:
            print()
        print("\n".join(excerpt(side, worst[side])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
