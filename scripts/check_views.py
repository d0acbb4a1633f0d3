#!/usr/bin/env python3
"""Read-back of the hand-off folder: each view opened once, and the slack at sample ports compared
between the netlist with the project's constraints (sign-off's helper), the netlist with the
stand-alone constraints and the Liberty model. Prints one line an item, and exits 1 on any FAIL."""

import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("ss", "ff")
# The model may be pessimistic; optimistic by more than this against the netlist fails
MODEL_TOLERANCE_PS = 1.0
# The stand-alone constraints against the project's with sign-off's helper, either way
SDC_TOLERANCE_PS = 0.5
OUTPUTS = {"res_ready", "coef_valid", "coef_data[0]", "md_valid", "md_cost[0]", "hrdata[0]", "hreadyout",
           "scan_out[0]", "scan_out[1]"}


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, item, text, ok):
        print(f"{item:<22} {text} {'PASS' if ok else 'FAIL'}")
        self.failed += not ok


def read_text(path):
    with open(path, errors="replace") as file:
        return file.read()


def check_gds(report, path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        report.line("gds", f"no cell {top}", False)
        return
    box = cell.dbbox()
    called = [layout.cell(index) for index in cell.called_cells()]
    macros = {c.name: "empty" if c.is_empty() else "drawn" for c in called if c.name.startswith("fake")}
    listed = ", ".join(f"{name} ({state})" for name, state in sorted(macros.items()))
    report.line("gds", f"top {top}, {len(called)} cells below it, bounding box {box.width():.2f} x "
                f"{box.height():.2f} um, macro cells {listed}", len(macros) == 3)


def read_lef(path):
    text = read_text(path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2)).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s*RECT [^;]+;\n)+)", match.group(2)):
            for rect in re.findall(r"RECT\s+([^;]+);", rects):
                shapes.append((layer, tuple(float(value) for value in rect.split())))
        pins[match.group(1)] = (use, shapes)
    obstruction = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in block.group(1).split("\n") if block else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstruction[layer] = []
        elif words[:1] == ["RECT"]:
            obstruction[layer].append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstruction


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(report, path, pin_order):
    size, pins, obstruction = read_lef(path)
    signal = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    supply = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    covered = [name for name, (use, shapes) in pins.items()
               for layer, rect in shapes for box in obstruction.get(layer, []) if overlaps(rect, box)]
    layers = sorted({layer for shapes in supply.values() for layer, _ in shapes})
    straps = {name: len(shapes) for name, shapes in supply.items()}
    report.line("lef", f"size {size[0]} x {size[1]} um, {len(signal)} signal pins, supply pins "
                f"{', '.join(f'{name} {count} straps' for name, count in sorted(straps.items()))} on {'/'.join(layers)}, "
                f"obstructed layers {' '.join(obstruction)}, pins under an obstruction: {len(covered)}",
                size is not None and len(covered) == 0 and len(supply) == 2)
    full = [layer for layer, boxes in obstruction.items()
            if abs(sum((c - a) * (d - b) for a, b, c, d in boxes) - size[0] * size[1]) < 1.0]
    report.line("lef", f"fully obstructed: {' '.join(full)}; M9 obstructed "
                f"{100 * sum((c - a) * (d - b) for a, b, c, d in obstruction.get('M9', [])) / (size[0] * size[1]):.1f}%",
                "M8" in full and "M9" not in full)
    mismatched = []
    for name, (edge, layer, x, y) in pin_order.items():
        shapes = signal.get(name)
        if not shapes:
            mismatched.append(name)
            continue
        pin_layer, (a, b, c, d) = shapes[0]
        if pin_layer != layer or abs((a + c) / 2 - x) > 0.001 or abs((b + d) / 2 - y) > 0.001:
            mismatched.append(name)
    report.line("pin order", f"{len(pin_order)} ports against the LEF's {len(signal)} signal pins, "
                f"{len(mismatched)} with another layer or centre", not mismatched and len(pin_order) == len(signal))


def read_pin_order(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        edge, index, name, direction, layer, x, y = line.split()
        pins[name] = (edge, layer, float(x), float(y))
    return pins


def check_netlists(report, handoff, top):
    for name, physical in ((f"{top}.v", True), (f"{top}.sim.v", False)):
        text = read_text(os.path.join(handoff, name))
        instances = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(", text, re.M))
        macros = len(re.findall(r"^\s*fake\w+\s+\S+\s*\(", text, re.M))
        fill = len(re.findall(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s", text, re.M))
        supplies = ".VDD(" in text
        scan = len(re.findall(r"^\s*SDF[HL]x", text, re.M))
        report.line(f"netlist {'full' if physical else 'sim'}", f"{name}: {instances} cells, {macros} macros, "
                    f"{scan} scan flops, {fill} taps, fillers and decaps, supply pins {'in' if supplies else 'out'}",
                    macros == 36 and scan > 0 and (fill > 0) == physical and supplies == physical)


def check_spef(report, handoff, top):
    for corner in CORNERS:
        path = os.path.join(handoff, f"{top}_{corner}.spef")
        with open(path) as file:
            head = file.read(2000)
        design = re.search(r'\*DESIGN "?(\w+)', head)
        unit = re.search(r"\*C_UNIT (.+)", head)
        report.line(f"spef {corner}", f"design {design.group(1) if design else '?'}, C unit "
                    f"{unit.group(1).strip() if unit else '?'}, {os.path.getsize(path) / 1e6:.0f} MB",
                    bool(design and design.group(1) == top))


def check_sdc(report, handoff, top):
    for mode in MODES:
        text = read_text(os.path.join(handoff, f"{top}.{mode}.sdc"))
        helper = re.findall(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|^\s*source\b|::env\b", text, re.M)
        offsets = re.findall(r"^#\s+(clk|hclk)\s+(ss|ff)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
        report.line(f"sdc {mode}", f"{len(offsets)} clock arrivals written in, {len(helper)} lines needing the helper, "
                    f"another file or the environment", len(offsets) == 4 and not helper and "Generated by flow/handoff_sdc.tcl" in text)


def check_scan(report, path):
    text = read_text(path)
    chains = re.findall(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+) (\S+) ([01])$", text, re.M)
    lengths = [int(chain[3]) for chain in chains]
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(length - mean) / mean for length in lengths) if lengths else 1
    latches = sum(int(chain[4]) for chain in chains)
    report.line("scan", f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                f"({100 * spread:.2f}% from the mean), {latches} lockup latch", len(chains) == 16 and spread <= 0.10)


def read_slacks(path):
    slacks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, side, value = line.split()
        slacks[(port, side)] = None if value == "none" else float(value)
    return slacks


def log_errors(path):
    return [line.strip() for line in open(path) if re.match(r"^\[?ERROR|^Error", line)]


def compare(report, views, top):
    print()
    print("Slack at sample ports, ps. helper: the hand-off netlist and SPEF with the project's constraints and")
    print("sign-off's helper. driven, netlist: the same with the stand-alone constraints, with and without their")
    print("port drivers. model: the Liberty model with the constraints it was written from.")
    print(f"{'mode':<6} {'corner':<6} {'port':<22} {'check':<6} {'helper':>9} {'driven':>9} {'netlist':>9} {'model':>9}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            try:
                flow = read_slacks(os.path.join(views, "readback", f"{name}.helper_slacks"))
                driven = read_slacks(os.path.join(views, "readback", f"{name}.driven_slacks"))
                netlist = read_slacks(os.path.join(views, "readback", f"{name}.netlist_slacks"))
                model = read_slacks(os.path.join(views, "readback", f"{name}.model_slacks"))
                errors = log_errors(os.path.join(views, "readback", f"{name}.model.log")) + \
                    log_errors(os.path.join(views, "readback", f"{name}.netlist.log")) + \
                    log_errors(os.path.join(views, f"{name}.arrivals.log"))
            except (OSError, ValueError) as error:
                report.line(f"read-back {name}", f"cannot read: {error}", False)
                continue
            inputs = outputs = optimistic = pessimistic = 0.0
            missing = []
            untimed = []
            for key in flow:
                values = (flow[key], driven.get(key), netlist.get(key), model.get(key))
                side = "setup" if key[1] == "max" else "hold"
                cells = [f"{value:9.1f}" if value is not None else f"{'-':>9}" for value in values]
                print(f"{mode:<6} {corner:<6} {key[0]:<22} {side:<6} {' '.join(cells)}")
                if key[0] == "(all)":
                    continue
                if mode == "shift" and values[:3] == (None, None, None) and values[3] is not None:
                    untimed.append(f"{key[0]} {side}")
                    continue
                if any(value is None for value in values) and any(value is not None for value in values):
                    missing.append(f"{key[0]} {side}")
                    continue
                if values[0] is None:
                    continue
                if key[0] in OUTPUTS:
                    outputs = max(outputs, abs(values[1] - values[0]))
                else:
                    inputs = max(inputs, abs(values[1] - values[0]))
                optimistic = max(optimistic, values[3] - values[2])
                pessimistic = max(pessimistic, values[2] - values[3])
            report.line(f"sdc {name}", f"stand-alone against the helper: inputs within {inputs:.1f} ps, "
                        f"outputs within {outputs:.1f} ps", max(inputs, outputs) <= SDC_TOLERANCE_PS and not missing)
            if untimed:
                print(f"{'not compared':<22} {name}: {', '.join(untimed)}, which the model times and the netlist "
                      f"leaves untimed: OpenSTA passes no edge through a clock gate whose test enable is held at 1")
            report.line(f"model {name}", f"against the netlist: at most {max(optimistic, 0):.1f} ps optimistic and "
                        f"{max(pessimistic, 0):.1f} ps pessimistic, {len(missing)} checks missing in a view, "
                        f"{len(errors)} errors in the logs",
                        optimistic <= MODEL_TOLERANCE_PS and not missing and not errors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    report = Report()
    top = args.top
    try:
        pin_order = read_pin_order(os.path.join(args.handoff, f"{top}.pin_order"))
        check_gds(report, os.path.join(args.handoff, f"{top}.gds"), top)
        check_lef(report, os.path.join(args.handoff, f"{top}.lef"), pin_order)
        check_netlists(report, args.handoff, top)
        check_spef(report, args.handoff, top)
        check_sdc(report, args.handoff, top)
        check_scan(report, os.path.join(args.handoff, f"{top}.scan"))
        compare(report, args.views, top)
    except (OSError, ValueError, AttributeError, RuntimeError) as error:
        report.line("views", f"cannot read: {error}", False)
    print(f"views: {report.failed} items failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
