#!/usr/bin/env python3
"""Hold buffers, flow-inserted cells and power by group and unit of the routed lane, as one text table."""

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_table import LIBERTY, OTHER_ROW, ROWS, TOP_ROW, InputError, attribute, read_liberty, read_netlist  # noqa: E402

CELL_LEFS = ["lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
             "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
BUFFER_OR_INVERTER = re.compile(r"(BUF|INV|CKINV)")
HOLD_BUFFER = re.compile(r"hold\d+")
PORT_DELAY = re.compile(r"port_delay_")
SCAN_FLOP = re.compile(r"SDFH")
SPARE = re.compile(r"spare_\d+_")
BANK_GROUPS = [("residual buffer", ("u_resbuf",)), ("row-result store", ("u_rowstore",)),
               ("forward and inverse transpose", ("u_fwd_transpose", "u_inv_transpose")),
               ("coefficient buffer", ("u_coefbuf",))]
PORT_GROUPS = [("res_ (west)", r"res_"), ("coef_ (east)", r"coef_"), ("md_ (north)", r"md_"),
               ("AHB (south)", r"(h\w+|irq)(\[|$)")]
# Names the flow gives to the cells it adds, in the order they are tried
FLOW_KINDS = [
    ("spare cells", r"spare_\d+_"),
    ("hold buffers", r"hold\d+"),
    ("port hold delays", r"port_delay_"),
    ("clock tree buffers", r"clkbuf_|u_\w+_clock\d*$"),
    ("scan_en buffer tree", r"scan_en_buffer_"),
    ("scan port gates and lockup latch", r"scan_(in|out)_gate_|scan_lockup_"),
    ("port buffers", r"(input|output)\d+$"),
    ("repair buffers and resized logic", r"(rebuffer|remap|load_slew|split|wire)\d*"),
]
TOLERANCE_W = 1e-9
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
SYNTHESIS_TYPE = re.compile(r"\$_(\w+?)_[PN01]+_$")
ENABLE_TYPES = {"DFFE", "SDFFE", "SDFFCE"}
PLAIN_TYPES = {"DFF", "SDFF"}
CLOCKED_BAND = 0.5
LARGEST_REGISTERS = 15
DATA_BANDS = [("under 2%", 0.02), ("2 to 10%", 0.10), ("10% or more", float("inf"))]


class Check:
    """Collects inputs and their digests for the table's header."""

    def __init__(self):
        self.inputs = []

    def path(self, path, what):
        if not path or not os.path.exists(path):
            raise InputError(f"missing input {path} ({what})")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        self.inputs.append((what, path, digest.hexdigest()[:12]))
        return path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:60]}'")
        if words[2] != "port":
            chains[words[3]] = int(words[0])
    if not chains:
        raise InputError(f"{path}: no scan flops")
    return chains


def read_power(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: cannot parse, {len(fields)} fields against {len(header)}")
            instance, cell, *values = (fields[position] for position in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{' '.join(fields)[:80]}'")
            if abs(internal + switching + leakage - total) > TOLERANCE_W:
                raise InputError(f"{path}:{number}: {instance} internal, switching and leakage add up to "
                                 f"{(internal + switching + leakage) * 1e3:.6f} mW against its total "
                                 f"{total * 1e3:.6f} mW")
            if instance in rows:
                raise InputError(f"{path}:{number}: {instance} given twice")
            rows[instance] = (cell, internal, switching, leakage, total)
    return rows


class Netlist:
    def __init__(self, path, library):
        self.pins = {}
        instances, self.ports = read_netlist(path, library, self.pins)
        self.library = library
        self.instances = instances
        self.master = {name: master for name, master, _, _ in instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, master, _, _ in instances:
            for pin, nets in self.pins[name].items():
                for net in nets:
                    if library[master]["pins"][pin] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.library[self.master[name]]

    def output_nets(self, name):
        return [net for pin, nets in self.pins[name].items()
                if self.cell(name)["pins"][pin] == "output" for net in nets]

    def clock_network(self, root):
        """Buffers, inverters and clock gates reached from a clock port, and the branch (the clock gate
        above, or the port for the ungated trunk) and leaf net of every other clock pin."""
        cells, sinks = {}, {}
        pending = [(root, root)]
        while pending:
            net, branch = pending.pop()
            for name, pin in self.loads[net]:
                master = self.master[name]
                if self.cell(name)["gate"] and pin == "CLK":
                    cells[name] = branch
                    pending += [(output, name) for output in self.output_nets(name)]
                elif BUFFER_OR_INVERTER.match(master) and pin == "A":
                    cells[name] = branch
                    pending += [(output, branch) for output in self.output_nets(name)]
                else:
                    sinks[name] = (branch, net)
        return cells, sinks


def read_activity(path):
    """Toggles per second and share of time high of every pin and port, from sign-off's activity script.
    Every line before the script's closing foreach must set one entry."""
    activity = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("foreach"):
            break
        match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
        try:
            if not match:
                raise ValueError
            toggles, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:60]}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, high)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def register_kind(name):
    match = SYNTHESIS_TYPE.search(name)
    if match and match.group(1) in ENABLE_TYPES:
        return "enable", f"$_{match.group(1)}_"
    if match and match.group(1) in PLAIN_TYPES:
        return "plain", f"$_{match.group(1)}_"
    return "other", "no synthesis type"


Flop = collections.namedtuple("Flop", "name unit clocked band kind type internal leaf")


def holding_registers(netlist, power, activity, path, sink_roots, clock_cells, rows):
    """Every flop with its band of clocked and data share against its clock port, its kind and unit, its
    internal power, and its share of the clock cell that drives its CLK net."""
    flops, missing = [], collections.defaultdict(list)
    for (name, master, _, _), unit in zip(netlist.instances, rows):
        if not netlist.library[master]["ff"] or SPARE.match(name):
            continue
        root = sink_roots.get(name)
        if root is None:
            raise InputError(f"flop {name} hangs on no clock port")
        if root not in activity:
            raise InputError(f"{path}: no activity for clock port {root}")
        if activity[root][0] <= 0:
            raise InputError(f"{path}: clock port {root} never toggles")
        toggles = {}
        for pin in ("CLK", "QN"):
            if f"{name}.{pin}" in activity:
                toggles[pin] = activity[f"{name}.{pin}"][0]
            else:
                missing[pin].append(name)
        if len(toggles) < 2:
            continue
        clocked = toggles["CLK"] / activity[root][0]
        data = toggles["QN"] / (activity[root][0] / 2)
        band = next(title for title, limit in DATA_BANDS if data < limit)

        clock_net = netlist.pins[name]["CLK"][0]
        driver = netlist.driver.get(clock_net, (None,))[0]
        leaf = power[driver][4] / len(netlist.loads[clock_net]) if driver in clock_cells else 0.0
        flops.append(Flop(name, unit, clocked >= CLOCKED_BAND, band, *register_kind(name), power[name][1], leaf))
    for pin, names in missing.items():
        raise InputError(f"{path}: no {pin} activity for {names[0]}"
                         + (f" and {len(names) - 1:,} more flops" if len(names) > 1 else ""))
    if not flops:
        raise InputError("no flops in the netlist")
    return flops


def holding_section(flops, gates, activity, roots, gate_group, register_internal):
    """Tables of the registers that hold their value, and what gating their clock could save."""
    holding_bands = [title for title, _ in DATA_BANDS[:2]]
    holding = [flop for flop in flops if flop.clocked and flop.band in holding_bands]
    lines = ["Registers that hold their value", ""]
    lines.append("A flop's clocked share is its CLK pin's toggles against those of its clock port ("
                 + ", ".join(f"{root} {activity[root][0]:.5g}/s" for root in roots)
                 + "), its data share its QN toggles against the port's cycles. Leaf clock is the power of the "
                 "clock cell that drives the flop's CLK net, shared equally among that net's loads.")
    lines.append("")

    # Flops by band
    bands = collections.OrderedDict(((clocked, band), [0, 0.0, 0.0]) for clocked in (True, False)
                                    for band, _ in DATA_BANDS)
    for flop in flops:
        counter = bands[(flop.clocked, flop.band)]
        counter[0] += 1
        counter[1] += flop.internal
        counter[2] += flop.leaf
    summed = [sum(counter[position] for counter in bands.values()) for position in range(3)]

    def band_row(clocked, band, counter):
        return (clocked, band, f"{counter[0]:,}", share(counter[0], summed[0]), f"{mw(counter[1]):.2f}",
                share(counter[1], register_internal), f"{mw(counter[2]):.2f}")

    lines += table(("clocked", "data", "flops", "share", "internal mW", "of register internal", "leaf clock mW"),
                   [band_row("50% or more" if clocked else "under 50%", band, counter)
                    for (clocked, band), counter in bands.items()],
                   band_row("total", "", summed))
    lines.append("")

    # Holding flops by synthesis type
    order = ("$_DFFE_", "$_SDFFE_", "$_SDFFCE_", "$_DFF_", "$_SDFF_", "no synthesis type")
    types = collections.OrderedDict()
    for flop in sorted(holding, key=lambda flop: order.index(flop.type)):
        counter = types.setdefault((flop.kind, flop.type), {title: [0, 0.0] for title in holding_bands})
        counter[flop.band][0] += 1
        counter[flop.band][1] += flop.internal

    def type_cells(counter):
        return [text for title in holding_bands for text in (f"{counter[title][0]:,}", f"{mw(counter[title][1]):.2f}")]

    type_total = {title: [sum(counter[title][position] for counter in types.values()) for position in range(2)]
                  for title in holding_bands}
    lines += table(("clocked 50% or more, by kind", "data under 2%", "internal mW", "2 to 10%", "internal mW"),
                   [(f"{kind} ({name})", *type_cells(counter)) for (kind, name), counter in types.items()],
                   ("total", *type_cells(type_total)))
    lines.append("")

    # Holding flops by unit and kind
    kinds = ("enable", "plain", "other")
    units = collections.defaultdict(lambda: {kind: [0, 0.0] for kind in kinds + ("low",)})
    for flop in holding:
        for key in (flop.kind,) + (("low",) if flop.band == holding_bands[0] else ()):
            units[flop.unit][key][0] += 1
            units[flop.unit][key][1] += flop.internal
    everything = {key: [sum(units[unit][key][position] for unit in units) for position in range(2)]
                  for key in kinds + ("low",)}

    def unit_cells(counter):
        return (f"{sum(counter[kind][0] for kind in kinds):,}", f"{counter['enable'][0]:,}",
                f"{mw(counter['enable'][1]):.2f}", f"{counter['plain'][0]:,}", f"{mw(counter['plain'][1]):.2f}",
                f"{mw(sum(counter[kind][1] for kind in kinds)):.2f}", f"{mw(counter['low'][1]):.2f}")

    titles = {title: names[0] for title, names in ROWS}
    lines += table(("clocked 50% or more, data under 10%, by unit", "flops", "enable", "mW", "plain", "mW",
                    "internal mW", "data under 2% mW"),
                   [(f"{unit} ({titles[unit]})" if unit in titles else unit, *unit_cells(units[unit]))
                    for unit in sorted(units, key=lambda unit: -sum(units[unit][kind][1] for kind in kinds))],
                   ("total", *unit_cells(everything)))
    lines.append("")

    # Largest holding registers, bits and array entries taken together
    registers = collections.defaultdict(lambda: [0, 0.0])
    for flop in holding:
        register = registers[(re.sub(r"\[\d+\]", "[]", SYNTHESIS_TYPE.sub("", flop.name)), flop.kind)]
        register[0] += 1
        register[1] += flop.internal
    largest = sorted(registers.items(), key=lambda item: -item[1][1])[:LARGEST_REGISTERS]
    lines += table(("largest holding registers", "kind", "flops", "internal mW"),
                   [(name, kind, f"{count:,}", f"{mw(internal):.2f}") for (name, kind), (count, internal) in largest])
    lines.append("")

    # Gating the enable flops, one new clock gate per group of flops within a unit
    gate_power = sorted(internal + leakage for _, internal, _, leakage, _ in gates)
    gate_each = gate_power[len(gate_power) // 2]
    new_gates = sum(-(-units[unit]["enable"][0] // gate_group) for unit in units)
    enable, plain = everything["enable"], everything["plain"]
    saving = enable[1] - new_gates * gate_each
    enable_leaf = sum(flop.leaf for flop in holding if flop.kind == "enable")
    lines.append(f"Clock gating of the enable flops alone could save at most {mw(saving):.2f} mW: their "
                 f"{mw(enable[1]):.2f} mW of internal power in the two holding bands ({enable[0]:,} flops), less "
                 f"{new_gates:,} new clock gates of up to {gate_group} flops of one unit at {gate_each * 1e6:.2f} uW each "
                 f"(median internal and leakage power of the {len(gates)} clock gates in the power file). Their "
                 f"{mw(enable_leaf):.2f} mW of leaf clock is not counted.")
    lines.append(f"The plain flops of the holding bands take {mw(plain[1]):.2f} mW of internal power ({plain[0]:,} flops), "
                 f"which only new enables in the RTL can reach.")
    return lines, holding, saving


def mw(watts):
    return watts * 1e3


def share(part, whole):
    if not whole:
        return "-"
    if not part:
        return "0%"
    percent = 100.0 * part / whole
    return f"{percent:.1f}%" if percent >= 0.05 else "<0.1%"


def table(header, body, footer=None):
    rows = [header] + body + ([footer] if footer else [])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    lines = [line(header), rule] + [line(row) for row in body]
    if footer:
        lines += [rule, line(footer)]
    return lines


def hold_causes(netlist, sizes, chains, clock_sinks):
    """Cause of every hold buffer, from the pins that its chain of hold buffers finally drives and
    the pin that the chain starts from."""
    def is_hold(name):
        return HOLD_BUFFER.fullmatch(name) is not None

    def final_pins(name):
        pins, pending = [], [name]
        while pending:
            for net in netlist.output_nets(pending.pop()):
                if net in netlist.ports["output"]:
                    pins.append(("port", net))
                for load in netlist.loads[net]:
                    (pending if is_hold(load[0]) else pins).append(load[0] if is_hold(load[0]) else load)
        return pins

    def chain_start(name):
        while True:
            net = netlist.pins[name]["A"][0]
            if net in netlist.ports["input"]:
                return ("port", net)
            source = netlist.driver.get(net)
            if source is None:
                raise InputError(f"hold buffer {name} has an undriven input {net}")
            if not is_hold(source[0]):
                return source
            name = source[0]

    def port_buffer(name, direction):
        """The port behind a buffer of the flow's own, on an input or output port."""
        if not BUFFER_OR_INVERTER.match(netlist.master[name]):
            return None
        nets = netlist.pins[name]["A"] if direction == "input" else netlist.output_nets(name)
        return next((net for net in nets if net in netlist.ports[direction]), None)

    def past_buffers(load, depth=0):
        """What a pin leads to through buffers and inverters: a macro, a flop's D or SI, or logic."""
        name, pin = load
        if name == "port":
            return {"port"}
        cell = netlist.cell(name)
        if cell["macro"]:
            return {f"macro pin {bank_group(name)}"}
        if cell["ff"] or cell["latch"]:
            return {f"flop {pin}"}
        if BUFFER_OR_INVERTER.match(netlist.master[name]) and depth < 8:
            kinds = set()
            for net in netlist.output_nets(name):
                if net in netlist.ports["output"]:
                    kinds.add("port")
                for next_load in netlist.loads[net]:
                    kinds |= past_buffers(next_load, depth + 1)
            return kinds
        return {"logic"}

    def bank_group(macro):
        prefix = macro.split(".")[0]
        return next((title for title, prefixes in BANK_GROUPS if prefix in prefixes), prefix)

    def port_group(port):
        return next((title for title, pattern in PORT_GROUPS if re.match(pattern, port)), "other ports")

    holds = [name for name, _, _, _ in netlist.instances if is_hold(name)]
    causes = collections.OrderedDict((cause, [0, 0.0]) for cause in ("macro input", "scan", "port", "other"))
    banks = collections.Counter()
    port_groups = collections.Counter()
    other_past = collections.Counter()
    behind_inverters = collections.Counter()
    scan_pairs = collections.Counter()
    for name in holds:
        master = netlist.master[name]
        if master not in sizes:
            raise InputError(f"hold buffer {name}: no LEF SIZE for {master}")
        pins = final_pins(name)
        start = chain_start(name)
        macros = [load[0] for load in pins if load[0] != "port" and netlist.cell(load[0])["macro"]]
        scan_loads = [load[0] for load in pins if load[0] != "port" and load[1] == "SI"
                      and SCAN_FLOP.match(netlist.master[load[0]])]
        start_port = start[1] if start[0] == "port" else port_buffer(start[0], "input")
        end_ports = [load[1] if load[0] == "port" else port_buffer(load[0], "output") for load in pins]
        end_ports = [port for port in end_ports if port]
        if macros:
            cause = "macro input"
            banks[bank_group(macros[0])] += 1
        elif scan_loads:
            cause = "scan"
            for flop in scan_loads:
                scan_pairs[(start[0], flop)] += 1
        elif start_port or end_ports:
            cause = "port"
            port_groups[port_group(start_port or end_ports[0])] += 1
        else:
            cause = "other"
            kinds = set().union(*(past_buffers(load) for load in pins)) if pins else {"nothing"}
            kind = min(kinds, key=lambda kind: (not kind.startswith("macro pin"), kind != "flop SI",
                                                kind != "flop D", kind))
            if kind.startswith("macro pin"):
                behind_inverters[kind.split(" ", 2)[2]] += 1
                kind = "macro pin"
            other_past[kind] += 1
        causes[cause][0] += 1
        causes[cause][1] += sizes[master]

    # Scan pairs by how their two flops sit on the clock tree
    def clocking(flop):
        if flop not in clock_sinks:
            return None
        return clock_sinks[flop]

    pair_classes = collections.Counter()
    all_classes = collections.Counter()
    crossing = collections.defaultdict(lambda: [0, 0])
    for name, master, _, _ in netlist.instances:
        if not SCAN_FLOP.match(master):
            continue
        net = netlist.pins[name]["SI"][0]
        source, buffered = netlist.driver.get(net), False
        while source and (is_hold(source[0]) or BUFFER_OR_INVERTER.match(netlist.master[source[0]])):
            buffered = buffered or is_hold(source[0])
            source = netlist.driver.get(netlist.pins[source[0]]["A"][0])
        if not source or clocking(source[0]) is None or clocking(name) is None:
            continue
        (branch_from, leaf_from), (branch_to, leaf_to) = clocking(source[0]), clocking(name)
        kind = ("different clock branches" if branch_from != branch_to else
                "one branch, different leaf buffers" if leaf_from != leaf_to else "one leaf buffer")
        all_classes[kind] += 1
        if buffered:
            pair_classes[kind] += 1
        if branch_from != branch_to:
            capture = branch_to.split(".")[0] if branch_to not in ("clk", "hclk") else f"{branch_to} trunk"
            crossing[capture][0] += 1
            crossing[capture][1] += buffered
    scan_chains = {chains[flop] for _, flop in scan_pairs if flop in chains}
    return (len(holds), causes, banks, behind_inverters, port_groups, other_past, scan_pairs, scan_chains,
            pair_classes, all_classes, crossing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist without taps and fillers")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power (instances.tsv)")
    parser.add_argument("--chains", required=True, help="scan chains of the flow")
    parser.add_argument("--report", help="sign-off's report.json, whose power figures must agree")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the report's total includes")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="ASAP7 platform folder")
    parser.add_argument("--activity", help="sign-off's per-pin activity (activity.tcl), for the registers that hold their value")
    parser.add_argument("--gate-group", type=int, default=16, help="flops a new clock gate takes")
    parser.add_argument("--run", default="", help="run that built the inputs")
    parser.add_argument("--out", required=True, help="file for the table")
    arguments = parser.parse_args()

    try:
        check = Check()
        if not arguments.platform:
            raise InputError("no platform folder (--platform or PLATFORM_DIR)")
        netlist_path = check.path(arguments.netlist, "netlist")
        power_path = check.path(arguments.power, "power")
        chains_path = check.path(arguments.chains, "scan chains")
        lefs = [check.path(os.path.join(arguments.platform, lef), "cell LEF") for lef in CELL_LEFS]
        for path in LIBERTY:
            if not os.path.exists(os.path.join(arguments.platform, path)):
                raise InputError(f"missing input {os.path.join(arguments.platform, path)} (Liberty)")
        library = read_liberty([os.path.join(arguments.platform, path) for path in LIBERTY])
        sizes = read_lef_sizes(lefs)
        chains = read_chains(chains_path)
        power = read_power(power_path)
        netlist = Netlist(netlist_path, library)

        # Clock network of each clock port
        clock_cells, clock_sinks, sink_roots = {}, {}, {}
        clock_counts = collections.Counter()
        for root in ("clk", "hclk"):
            if root not in netlist.ports["input"]:
                raise InputError(f"{netlist_path}: no clock port {root}")
            cells, sinks = netlist.clock_network(root)
            clock_cells.update(cells)
            clock_sinks.update(sinks)
            sink_roots.update((name, root) for name in sinks)
            for name in cells:
                clock_counts[(root, "clock gates" if library[netlist.master[name]]["gate"] else "buffers")] += 1

        # Group of every instance
        def group(name, master):
            cell = library[master]
            if SPARE.match(name):
                return "spare cells"
            if cell["macro"]:
                return "macros"
            if name in clock_cells:
                return "clock network"
            if cell["ff"] or cell["latch"]:
                return "registers"
            if HOLD_BUFFER.fullmatch(name) or PORT_DELAY.match(name):
                return "hold buffers"
            return "other logic"

        def origin(name):
            if "." in name or re.fullmatch(r"_\d+_", name) or "$" in name:
                return "synthesis"
            return next((kind for kind, pattern in FLOW_KINDS if re.match(pattern, name)), "other flow cells")

        # Units as the unit table attributes them. Cells that the flow added have no hierarchical name,
        # so they take part in the vote under an anonymous one.
        prefixes = {prefix: title for title, names in ROWS for prefix in names}
        # The spare cells drive nothing by design and form a row of their own.
        voting = [(name if origin(name) == "synthesis" else f"_{index}_", master, inputs, outputs)
                  for index, (name, master, inputs, outputs) in enumerate(netlist.instances)
                  if not SPARE.match(name)]
        voted, shared = attribute(voting, netlist.ports, prefixes)
        voted = iter(voted)
        rows = ["spare cells" if SPARE.match(name) else next(voted) for name, _, _, _ in netlist.instances]

        # Power of each instance
        names = set(netlist.master)
        missing = sorted(names - set(power))
        if missing:
            raise InputError(f"{power_path}: no power for {len(missing)} instances, first {missing[0]}")
        physical = [0.0] * 4
        for instance, (cell, *values) in power.items():
            if instance in names:
                if netlist.master[instance] != cell:
                    raise InputError(f"{power_path}: {instance} is a {cell}, the netlist has {netlist.master[instance]}")
            elif PHYSICAL_CELLS.match(cell):
                physical = [total + value for total, value in zip(physical, values)]
            else:
                raise InputError(f"{power_path}: {instance} ({cell}) is not in the netlist")

        groups = collections.OrderedDict((title, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for title in
                                         ("clock network", "registers", "hold buffers", "other logic",
                                          "spare cells", "macros"))
        units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        kinds = collections.OrderedDict((kind, [0, 0.0, 0.0]) for kind, _ in [("synthesis", "")] + FLOW_KINDS)
        kinds["other flow cells"] = [0, 0.0, 0.0]
        for (name, master, _, _), unit in zip(netlist.instances, rows):
            _, internal, switching, leakage, total = power[name]
            area = sizes.get(master, 0.0)
            if not library[master]["macro"] and master not in sizes:
                raise InputError(f"no LEF SIZE for {master} ({name})")
            for counter in (groups[group(name, master)], units[unit]):
                counter[0] += 1
                counter[1] += internal
                counter[2] += switching
                counter[3] += leakage
                counter[4] += total
            units[unit][5] += total if library[master]["macro"] else 0.0
            groups[group(name, master)][5] += area
            if not library[master]["macro"]:
                kind = kinds[origin(name)]
                kind[0] += 1
                kind[1] += area
                kind[2] += total

        # Totals must add up, to the file and to sign-off's own figures
        file_total = [sum(values[position] for values in power.values()) for position in range(1, 5)]
        for what, counters in (("groups", groups.values()), ("units", units.values())):
            summed = [sum(counter[position] for counter in counters) for position in range(1, 5)]
            summed = [value + extra for value, extra in zip(summed, physical)]
            for label, value, expected in zip(("internal", "switching", "leakage", "total"), summed, file_total):
                if abs(value - expected) > 1e-6 * max(1.0, abs(expected)) + TOLERANCE_W:
                    raise InputError(f"{what}: {label} power adds up to {mw(value):.4f} mW against "
                                     f"{mw(expected):.4f} mW in {power_path}")
        macro_estimate = 0.0
        if arguments.report:
            report = json.load(open(check.path(arguments.report, "sign-off report")))
            figures = report.get("figures", {})
            if arguments.limits:
                limits = tomllib.load(open(check.path(arguments.limits, "limits"), "rb"))
                per_macro = limits.get("power", {}).get("macro_mw", {})
                macro_estimate = sum(per_macro.get(master, 0.0) for master in netlist.master.values()
                                     if library[master]["macro"]) / 1e3
            expected = [("internal_power_mw", file_total[0]), ("switching_power_mw", file_total[1]),
                        ("leakage_power_mw", file_total[2]), ("power_mw", file_total[3] + macro_estimate)]
            for key, value in expected:
                if key not in figures:
                    raise InputError(f"{arguments.report}: no figure {key}")
                if abs(figures[key] - mw(value)) > 0.01:
                    raise InputError(f"{key} {figures[key]:.2f} mW in {arguments.report} against "
                                     f"{mw(value):.2f} mW from {power_path}"
                                     + (f" and {mw(macro_estimate):.1f} mW of macro estimate" if macro_estimate else ""))

        (hold_total, causes, banks, behind_inverters, port_groups, other_past, scan_pairs, scan_chains,
         pair_classes, all_classes, crossing) = hold_causes(netlist, sizes, chains, clock_sinks)

        holding_lines = []
        if arguments.activity:
            if arguments.gate_group < 1:
                raise InputError(f"--gate-group {arguments.gate_group}: a clock gate takes at least one flop")
            activity_path = check.path(arguments.activity, "activity")
            activity = read_activity(activity_path)
            flops = holding_registers(netlist, power, activity, activity_path, sink_roots, clock_cells, rows)
            gates = [power[name] for name, master, _, _ in netlist.instances if library[master]["gate"]]
            if not gates:
                raise InputError(f"{netlist_path}: no clock gate to price a new one by")
            holding_lines, holding, saving = holding_section(flops, gates, activity, ("clk", "hclk"),
                                                             arguments.gate_group, groups["registers"][1])
    except (InputError, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"overhead table: {error} FAIL", file=sys.stderr)
        return 1

    standard_cells = sum(kind[0] for kind in kinds.values())
    lines = [f"Generated by scripts/overhead_table.py (make overhead){' for run ' + arguments.run if arguments.run else ''}"
             f" from these inputs. Do not edit by hand."]
    lines += [f"  {what:<18} {os.path.basename(path):<34} sha256 {digest}" for what, path, digest in check.inputs]
    lines.append("")

    # Cells by origin
    lines.append(f"Standard cells of the final netlist by origin ({standard_cells:,} cells, taps and fillers aside)")
    lines.append("")
    lines += table(("origin", "cells", "share", "area um2", "power mW"),
                   [(kind, f"{count:,}", share(count, standard_cells), f"{area:,.1f}", f"{mw(total):.2f}")
                    for kind, (count, area, total) in kinds.items() if count],
                   ("total", f"{standard_cells:,}", "100%", f"{sum(kind[1] for kind in kinds.values()):,.1f}",
                    f"{mw(sum(kind[2] for kind in kinds.values())):.2f}"))
    lines.append("")

    # Hold buffers by cause
    lines.append(f"Hold buffers (instances hold*) by cause ({hold_total:,}), area from the cells' LEF SIZE")
    lines.append("")
    hold_area = sum(area for _, area in causes.values())
    lines += table(("cause", "buffers", "share", "area um2"),
                   [(cause, f"{count:,}", share(count, hold_total), f"{area:,.1f}")
                    for cause, (count, area) in causes.items()],
                   ("total", f"{hold_total:,}", "100%", f"{hold_area:,.1f}"))
    lines.append("")
    lines.append(f"scan: {len(scan_pairs):,} flop pairs on {len(scan_chains)} chains, "
                 f"{min(scan_pairs.values(), default=0)} to {max(scan_pairs.values(), default=0)} hold buffers a pair")
    lines.append("")
    lines += table(("scan pairs by clock tree", "pairs", "with hold buffers", "share"),
                   [(kind, f"{all_classes[kind]:,}", f"{pair_classes[kind]:,}", share(pair_classes[kind], all_classes[kind]))
                    for kind in ("different clock branches", "one branch, different leaf buffers", "one leaf buffer")])
    lines.append("")
    lines += table(("scan pairs across branches, by capture branch", "pairs", "with hold buffers", "share"),
                   [(branch, f"{pairs:,}", f"{buffered:,}", share(buffered, pairs))
                    for branch, (pairs, buffered) in sorted(crossing.items(), key=lambda item: -item[1][1])])
    lines.append("")
    groups_seen = [title for title, _ in BANK_GROUPS] + sorted(
        (set(banks) | set(behind_inverters)) - {title for title, _ in BANK_GROUPS})
    lines += table(("macro input by bank group", "buffers", "other, behind buffers or inverters"),
                   [(title, f"{banks[title]:,}", f"{behind_inverters[title]:,}") for title in groups_seen])
    lines.append("")
    lines += table(("port by port group", "buffers"),
                   [(title, f"{port_groups[title]:,}") for title, _ in PORT_GROUPS]
                   + ([("other ports", f"{port_groups['other ports']:,}")] if port_groups["other ports"] else []))
    lines.append("")
    lines += table(("other, past buffers and inverters", "buffers"),
                   [(kind, f"{count:,}") for kind, count in other_past.most_common()])
    lines.append("")

    # Power by group
    total = [sum(counter[position] for counter in groups.values()) for position in range(1, 5)]
    lines.append(f"Power at TT on the sign-off workload by group ({mw(total[3]):.1f} mW in {os.path.basename(power_path)})")
    lines.append("")

    def power_row(title, counter, extra=()):
        return (title, f"{counter[0]:,}", f"{mw(counter[1]):.2f}", f"{mw(counter[2]):.2f}", f"{mw(counter[3]):.2f}",
                f"{mw(counter[4]):.2f}", share(counter[4], total[3]), *extra)

    lines += table(("group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share", "area um2"),
                   [power_row(title, counter, (f"{counter[5]:,.1f}",)) for title, counter in groups.items()],
                   power_row("total", [sum(counter[0] for counter in groups.values()), *total],
                             (f"{sum(counter[5] for counter in groups.values()):,.1f}",)))
    standard = total[3] - groups["macros"][4]
    lines.append("")
    lines.append(f"Standard cells alone: {mw(standard):.2f} mW, of which clock network {share(groups['clock network'][4], standard)}, "
                 f"registers {share(groups['registers'][4], standard)}, hold buffers {share(groups['hold buffers'][4], standard)}, "
                 f"other logic {share(groups['other logic'][4], standard)}.")
    if macro_estimate:
        lines.append(f"Sign-off's power_mw adds {mw(macro_estimate):.1f} mW for the macros (its macro_mw per instance), "
                     f"{mw(total[3] + macro_estimate):.1f} mW in all.")
    lines.append("Clock network: " + ", ".join(f"{root} {count:,} {what}" for (root, what), count in sorted(clock_counts.items())) + ".")
    lines.append("")

    # Power by unit
    lines.append("Power by unit (flow-inserted cells attributed as the unit table attributes unnamed cells)")
    lines.append("")
    titles = {title: names[0] for title, names in ROWS}
    order = sorted(units, key=lambda unit: -units[unit][4])
    lines += table(("unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share", "macros mW"),
                   [power_row(f"{unit} ({titles[unit]})" if unit in titles else unit, units[unit],
                              (f"{mw(units[unit][5]):.2f}" if units[unit][5] else "",)) for unit in order])
    lines.append("")
    lines.append(f"{shared:,} unnamed cells had loads in more than one unit.")
    if holding_lines:
        lines += [""] + holding_lines

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"overhead table: {hold_total:,} hold buffers ({', '.join(f'{cause} {count:,}' for cause, (count, _) in causes.items())}), "
          f"{mw(total[3]):.1f} mW in {len(groups)} groups and {len(units)} units"
          + (f", {len(holding):,} flops hold their value ({mw(sum(flop.internal for flop in holding)):.2f} mW internal, "
             f"gating saves at most {mw(saving):.2f} mW)" if holding_lines else "")
          + f", wrote {arguments.out} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
