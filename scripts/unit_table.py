#!/usr/bin/env python3
"""Cells, registers and area of each unit of the flat synthesized netlist, as a reStructuredText table."""

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import textwrap

# Rows of the table, each with the top-level instances it takes. A clock gate or activity counter
# of a unit counts with its unit.
ROWS = [
    ("forward engine", ["u_fwd_engine", "u_fwd_gate", "u_fwd_activity"]),
    ("inverse engine", ["u_inv_engine", "u_inv_gate", "u_inv_activity"]),
    ("input and header", ["u_input", "u_input_gate"]),
    ("quantizer and dequantizer", ["u_quant", "u_quant_gate", "u_quant_activity"]),
    ("SSE and rate", ["u_sse", "u_sse_gate", "u_sse_activity"]),
    ("row-result store", ["u_rowstore", "u_rowstore_gate"]),
    ("coefficient buffer", ["u_coefbuf", "u_coefbuf_gate"]),
    ("output", ["u_output", "u_output_gate"]),
    ("inverse transpose", ["u_inv_transpose", "u_inv_transpose_gate"]),
    ("forward transpose", ["u_fwd_transpose", "u_fwd_transpose_gate"]),
    ("sequencer", ["u_sequencer", "u_sequencer_gate"]),
    ("residual buffer", ["u_resbuf", "u_resbuf_gate"]),
    ("inverse result", ["u_inv_result"]),
    ("forward feed", ["u_fwd_feed"]),
    ("inverse feed", ["u_inv_feed"]),
    ("quantizer result", ["u_quant_result"]),
    ("forward result", ["u_fwd_result"]),
    ("cost tables", ["u_cost_tables"]),
    ("clock-domain crossings", ["u_cdc"]),
    ("register file", ["u_regfile"]),
    ("memory BIST controller", ["u_mbist"]),
    ("mode-decision port", ["u_md_port", "u_md_gate"]),
    ("abort repeaters", ["u_abort_west", "u_abort_south", "u_abort_north", "u_abort_east"]),
    ("reset synchronisers", ["u_core_reset_sync", "u_fabric_reset_sync", "u_res_reset_sync",
                             "u_coef_reset_sync", "u_md_reset_sync"]),
]
TOP_ROW = "lane top level"
OTHER_ROW = "other"

LIBERTY = [f"lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"
           for vt in ("RVT", "LVT", "SLVT")
           for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))]
LIBERTY += [f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")]
LIBERTY += [f"lib/NLDM/{macro}.lib" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64")]

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class InputError(Exception):
    pass


def read_liberty(paths):
    """Area, pin directions and kind (register, latch, clock gate, macro, logic) of each cell."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = {"area": None, "pins": {}, "ff": False, "latch": False, "gate": False,
                            "macro": "/lib/NLDM/asap7sc7p5t_" not in path}
                    cells[match.group(1)] = cell
                    continue
                if cell is None:
                    continue
                match = re.match(r"area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                if re.match(r"ff\s*\(", line):
                    cell["ff"] = True
                elif re.match(r"latch\s*\(", line):
                    cell["latch"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"Liberty cell {name} has no area")
    return cells


def net_names(expression):
    """Nets of a port connection: a net, a bit of a bus, or a concatenation of them."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"cannot parse connection '{expression[:60]}'")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    names = []
    for part in parts:
        if not part:
            continue
        if not re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", part):
            raise InputError(f"cannot parse connection '{part[:60]}'")
        names.append(re.sub(r"\s+", "", part))
    return names


def read_netlist(path, library, pins=None):
    """Instances of the one module of a flat netlist, with the nets on their input and output pins.
    A dict given as pins also gets each instance's nets by pin name."""
    if not os.path.exists(path):
        raise InputError(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    ports = {"input": set(), "output": set()}
    instances = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] == "assign":
                raise InputError(f"{path}: assign statements are not handled ('{' '.join(words[:4])}')")
            if words[0] in ports:
                width = re.match(r"(input|output)\s+(\[(\d+):(\d+)\])?\s*(.+)", statement.strip(), re.S)
                for name in width.group(5).split(","):
                    name = name.strip()
                    if width.group(2):
                        high, low = int(width.group(3)), int(width.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[words[0]].add(f"{name}[{bit}]")
                    else:
                        ports[words[0]].add(name)
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse '{' '.join(words[:4])}'")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in library:
            raise InputError(f"{path}: {name} is a {master}, which no Liberty file defines")
        inputs, outputs = [], []
        for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            direction = library[master]["pins"].get(pin)
            if direction is None:
                raise InputError(f"{path}: {master} has no pin {pin} (instance {name})")
            nets = net_names(expression)
            (outputs if direction == "output" else inputs).extend(nets)
            if pins is not None:
                pins.setdefault(name, {})[pin] = nets
        instances.append((name, master, inputs, outputs))
    return instances, ports


def unit_of(name, prefixes):
    """Row of a named instance, None for an anonymous one."""
    if re.fullmatch(r"_\d+_", name):
        return None
    if "." not in name:
        return TOP_ROW
    prefix = name.split(".", 1)[0]
    if prefix not in prefixes:
        raise InputError(f"instance {name}: no row takes {prefix}")
    return prefixes[prefix]


def attribute(instances, ports, prefixes):
    """Row of every instance. A named instance belongs to its hierarchy. An anonymous cell takes the
    row that most of its loads belong to, or where it drives ports alone, that of most of its drivers."""
    driver = {}
    loads = collections.defaultdict(list)
    for index, (name, _, inputs, outputs) in enumerate(instances):
        for net in outputs:
            if net in driver:
                raise InputError(f"net {net} has two drivers")
            driver[net] = index
        for net in inputs:
            loads[net].append(index)

    row = [unit_of(name, prefixes) for name, _, _, _ in instances]
    anonymous = [index for index, unit in enumerate(row) if unit is None]
    shared = 0

    def vote(index, neighbours):
        nonlocal shared
        votes = collections.Counter(row[other] for other in neighbours if row[other] not in (None, OTHER_ROW))
        if not votes:
            return None
        if len(votes) > 1:
            shared += 1
        return min(votes, key=lambda unit: (-votes[unit], unit))

    # Loads first, from the registers back through the logic
    fanout = {index: [load for net in instances[index][3] for load in loads.get(net, [])] for index in anonymous}
    pending = {index: sum(1 for load in fanout[index] if row[load] is None) for index in anonymous}
    waiting = collections.defaultdict(list)
    for index in anonymous:
        for load in fanout[index]:
            if row[load] is None:
                waiting[load].append(index)
    ready = [index for index in anonymous if pending[index] == 0]
    done = set()
    while ready:
        index = ready.pop()
        done.add(index)
        row[index] = vote(index, fanout[index])
        for before in waiting[index]:
            pending[before] -= 1
            if pending[before] == 0:
                ready.append(before)
    loops = [instances[index][0] for index in anonymous if index not in done]
    if loops:
        raise InputError(f"{len(loops)} cells lie on combinational loops, first {loops[0]}")

    # Cells that drive ports alone, from their drivers forward
    unresolved = [index for index in anonymous if row[index] is None]
    for _ in range(len(unresolved) + 1):
        changed = False
        for index in unresolved:
            if row[index] is None:
                drivers = [driver[net] for net in instances[index][2] if net in driver]
                unit = vote(index, drivers)
                if unit is not None:
                    row[index] = unit
                    changed = True
        if not changed:
            break
    for index in anonymous:
        if row[index] is None:
            row[index] = OTHER_ROW
    dangling = [instances[index][0] for index in anonymous
                if not any(loads.get(net) or net in ports["output"] for net in instances[index][3])]
    if dangling:
        raise InputError(f"{len(dangling)} cells drive nothing, first {dangling[0]}")
    return row, shared


def bus_ranges(nets):
    """Net names with the bits of each bus joined, as scan_out[15:0]."""
    bits = collections.defaultdict(list)
    for net in set(nets):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[net] = []
    names = []
    for bus in sorted(bits):
        indices = sorted(bits[bus])
        if not indices:
            names.append(bus)
        elif indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            names.append(f"{bus}[{indices[-1]}:{indices[0]}]")
        else:
            names.extend(f"{bus}[{index}]" for index in indices)
    return names


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="ASAP7 platform folder")
    parser.add_argument("--results", help="synthesis summary whose 'cells N' and 'registers N' must match")
    parser.add_argument("--source", default="rtl", help="folder whose last commit names the RTL")
    parser.add_argument("--out", help="file for the table (standard output without it)")
    arguments = parser.parse_args()

    try:
        if not arguments.platform:
            raise InputError("no platform folder (--platform or PLATFORM_DIR)")
        library = read_liberty([os.path.join(arguments.platform, path) for path in LIBERTY])
        instances, ports = read_netlist(arguments.netlist, library)
        prefixes = {prefix: title for title, names in ROWS for prefix in names}
        row, shared = attribute(instances, ports, prefixes)

        totals = collections.OrderedDict((title, collections.Counter()) for title, _ in ROWS)
        totals[TOP_ROW] = collections.Counter()
        totals[OTHER_ROW] = collections.Counter()
        for (name, master, _, _), unit in zip(instances, row):
            cell = library[master]
            counter = totals[unit]
            if cell["macro"]:
                counter["macros"] += 1
                counter["macro_area"] += cell["area"]
                continue
            counter["cells"] += 1
            counter["area"] += cell["area"]
            if cell["ff"] or (cell["latch"] and not cell["gate"]):
                counter["registers"] += 1
        for unit, counter in totals.items():
            if unit != OTHER_ROW and not counter["cells"] + counter["macros"]:
                raise InputError(f"row '{unit}' takes no cell of the netlist")

        cells = sum(counter["cells"] + counter["macros"] for counter in totals.values())
        registers = sum(counter["registers"] for counter in totals.values())
        if cells != len(instances):
            raise InputError(f"{cells} cells in the rows against {len(instances)} in the netlist")
        if arguments.results:
            if not os.path.exists(arguments.results):
                raise InputError(f"missing synthesis summary {arguments.results}")
            summary = dict(re.findall(r"^(cells|registers) (\d+)$", open(arguments.results).read(), re.M))
            for key, value in (("cells", cells), ("registers", registers)):
                if key not in summary:
                    raise InputError(f"{arguments.results} gives no '{key}' line")
                if int(summary[key]) != value:
                    raise InputError(f"{value} {key} counted against {summary[key]} in {arguments.results}")

        head = git("rev-parse", "--short=7", "HEAD")
        rtl_commit = git("log", "-1", "--format=%h", "--abbrev=7", "--", arguments.source)
        if git("status", "--porcelain", "--", arguments.source, "design.json"):
            raise InputError(f"{arguments.source}/ or design.json has uncommitted changes")
        digest = hashlib.sha256(open(arguments.netlist, "rb").read()).hexdigest()[:12]
    except (InputError, OSError) as error:
        print(f"unit table: {error} FAIL", file=sys.stderr)
        return 1

    standard_cells = sum(counter["cells"] for counter in totals.values())
    macros = sum(counter["macros"] for counter in totals.values())
    lines = [
        f".. Generated by scripts/unit_table.py (make unit-table) from {os.path.basename(arguments.netlist)},",
        f"   sha256 {digest}, at commit {head}. Do not edit by hand.",
        "",
        f"Generated by ``scripts/unit_table.py`` from the flat synthesized netlist "
        f"(``{arguments.netlist}``, sha256 {digest}) of checkout {head}, whose RTL was last changed "
        f"in commit {rtl_commit}.",
        "",
    ]
    def share(part, whole):
        percent = 100.0 * part / whole
        return f"{percent:.1f}%" if percent >= 0.05 else "<0.1%"

    header = ("Unit", "Cells", "Share", "Registers", "Cell area (um2)", "Macros", "Macro area (um2)")
    units = sorted((unit for unit in totals if unit not in (TOP_ROW, OTHER_ROW)),
                   key=lambda unit: (-totals[unit]["cells"], unit))
    units += [TOP_ROW] + ([OTHER_ROW] if totals[OTHER_ROW]["cells"] else [])
    body = []
    for unit in units:
        counter = totals[unit]
        body.append((unit, f"{counter['cells']:,}", share(counter["cells"], standard_cells),
                     f"{counter['registers']:,}", f"{counter['area']:,.1f}",
                     f"{counter['macros']}" if counter["macros"] else "",
                     f"{counter['macro_area']:,.1f}" if counter["macros"] else ""))
    body.append(("total", f"{standard_cells:,}", "100%", f"{registers:,}",
                 f"{sum(counter['area'] for counter in totals.values()):,.1f}", f"{macros}",
                 f"{sum(counter['macro_area'] for counter in totals.values()):,.1f}"))
    widths = [max(len(text[column]) for text in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(text):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(text, widths))).rstrip()

    lines += [rule, line(header), rule] + [line(text) for text in body] + [rule, ""]
    lines.append(f"Anonymous logic cells take the unit that most of their loads belong to, and {shared:,} of "
                 f"them had loads in more than one unit.")
    if totals[OTHER_ROW]["cells"]:
        masters = collections.Counter(master for (_, master, _, _), unit in zip(instances, row) if unit == OTHER_ROW)
        driven = bus_ranges(net for (_, _, _, outputs), unit in zip(instances, row) if unit == OTHER_ROW
                            for net in outputs)
        lines[-1] += (f" The row 'other' holds the {totals[OTHER_ROW]['cells']:,} cells whose loads are ports and "
                      f"whose drivers, if any, lie in no unit ({', '.join(f'{count} {master}' for master, count in masters.items())}"
                      f", on {', '.join(driven)}).")
    output = "\n".join(line if line.startswith(("=", ".. ", "   ")) or "  " in line.strip() else
                       textwrap.fill(line, width=78, break_on_hyphens=False, break_long_words=False)
                       for line in lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(output)
    else:
        sys.stdout.write(output)
    print(f"unit table: {len(instances):,} cells ({macros} macros), {registers:,} registers, "
          f"{shared:,} shared, {totals[OTHER_ROW]['cells']:,} other", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
