#!/usr/bin/env python3
"""Spare cells and the metal revision of the lane, from its DEF and netlist."""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, placement, read_def, read_lefs  # noqa: E402

AREA_MIN = 1.0
AREA_MAX = 3.0
REACH = 30.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    with open(path) as file:
        text = file.read()
    settings = {}
    for match in re.finditer(r"^set\s+(spare_\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("spare_flops", "spare_gates", "spare_low", "spare_high"):
        if name not in settings:
            raise InputError(f"{path} sets no {name}")
    return settings


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) == 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[:1] == ["USE"] and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[(macro, pin)] = "SUPPLY"
    return directions


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net or None})."""
    with open(path) as file:
        text = file.read()
    instances = {}
    body = re.search(r"^module\s+\S+.*?;(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise InputError(f"{path} holds no module")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net.lstrip("\\").strip() or None
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--revision", required=True, help="expected revision, such as 0x01")
    parser.add_argument("--placed", help="the DEF after placement, for utilization")
    parser.add_argument("--image", help="PNG map of the clusters")
    args = parser.parse_args()

    results = []

    def rule(name, passed, text):
        results.append(passed)
        print(f"{name:<12} {text:<100} {'PASS' if passed else 'FAIL'}")

    try:
        for path in [args.def_path, args.netlist, args.settings] + args.lef + ([args.placed] if args.placed else []):
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        tech = [path for path in args.lef if "_tech_" in os.path.basename(path)]
        masters, sites, layers = read_lefs(tech + [path for path in args.lef if path not in tech])
        directions = read_pin_directions(args.lef)
        settings = read_settings(args.settings)
        top, sections = read_def(args.def_path)
        instances = read_netlist(args.netlist)

        units = None
        rows = []
        for words in top:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                site = sites.get(words[2])
                if site is None or words[6] != "DO" or words[8] != "BY":
                    raise InputError(f"cannot parse '{' '.join(words)}'")
                x, y, count = int(words[3]), int(words[4]), int(words[7])
                rows.append((y, x, round(site[0] * units), count, round(site[1] * units)))
        if units is None or not rows:
            raise InputError("the DEF has no UNITS or ROW")

        # Components: areas, spares and the revision's tie cells
        cell_area = 0.0
        macro_area = 0.0
        spare_area = 0.0
        clusters = {}
        boxes = {}
        macros = []
        for words in sections.get("COMPONENTS", []):
            name, master = words[0].replace("\\", ""), words[1]
            if master not in masters or masters[master][1] is None:
                raise InputError(f"no LEF size for {master} of {name}")
            kind, width, height = masters[master]
            where = placement(words, name)
            if where is None:
                raise InputError(f"{name} is not placed")
            x, y, orient = where
            boxes[name] = (x, y, x + round(width * units), y + round(height * units), master)
            if kind.startswith("BLOCK"):
                macro_area += width * height
                macros.append(boxes[name])
                continue
            if PHYSICAL.match(master):
                continue
            cell_area += width * height
            match = SPARE_NAME.match(name)
            if match:
                spare_area += width * height
                clusters.setdefault(int(match.group(1)), []).append(name)
        if not clusters:
            raise InputError("the DEF holds no spare cell")

        # Every cluster holds the planned mix and ties each input to its own tie cells
        mix = sorted(settings["spare_flops"] + settings["spare_gates"] + settings["spare_low"] + settings["spare_high"])
        wrong_mix = [index for index, names in clusters.items() if sorted(boxes[n][4] for n in names) != mix]
        rule("mix", not wrong_mix, f"{len(clusters)} clusters of {len(mix)} cells each"
             + (f", {len(wrong_mix)} differ (cluster {wrong_mix[0]})" if wrong_mix else ""))

        loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net and directions.get((cell, pin)) == "INPUT":
                    loads.setdefault(net, []).append(f"{name}/{pin}")
        untied = []
        driven = []
        missing = []
        for index, names in clusters.items():
            ties = {}
            for name in names:
                if name not in instances:
                    missing.append(name)
                    continue
                cell, pins = instances[name]
                if cell in settings["spare_low"] + settings["spare_high"]:
                    ties.update({net: name for pin, net in pins.items() if net})
            for name in names:
                if name not in instances:
                    continue
                cell, pins = instances[name]
                for mterm in [pin for (macro, pin) in directions if macro == cell]:
                    direction = directions[(cell, mterm)]
                    net = pins.get(mterm)
                    level = settings["spare_high"] if mterm == "SETN" else settings["spare_low"]
                    if direction == "INPUT" and (ties.get(net) is None or instances[ties[net]][0] not in level):
                        untied.append(f"{name}/{mterm}")
                    elif direction == "OUTPUT" and net and cell not in settings["spare_low"] + settings["spare_high"] \
                            and loads.get(net):
                        driven.append(f"{name}/{mterm}")
        rule("netlist", not missing, f"every spare of the DEF is in the netlist"
             + (f", {len(missing)} missing ({missing[0]})" if missing else ""))
        rule("ties", not untied, "every spare input on a tie cell of its own cluster, SETN high, the rest low"
             + (f", {len(untied)} not ({untied[0]})" if untied else ""))
        rule("outputs", not driven, "every spare output open"
             + (f", {len(driven)} drive a load ({driven[0]})" if driven else ""))

        share = 100.0 * spare_area / cell_area
        rule("area", AREA_MIN <= share <= AREA_MAX,
             f"{spare_area:.1f} um2 of {cell_area:.0f} um2 of standard cells, {share:.2f}% ({AREA_MIN:.0f} to {AREA_MAX:.0f}%)")

        # Reach: every site's centre against the centre of the nearest spare flop, Manhattan
        flops = []
        for index, names in clusters.items():
            for name in names:
                x0, y0, x1, y1, master = boxes[name]
                if master in settings["spare_flops"]:
                    flops.append(((x0 + x1) / 2, (y0 + y1) / 2))
        # Every site's distance to its nearest spare flop; on a miss the farthest site and the count
        import numpy
        reach = REACH * units
        flop_x = numpy.array([fx for fx, fy in flops])
        flop_y = numpy.array([fy for fx, fy in flops])
        sites_count = 0
        outside = 0
        farthest = (-1.0, None)
        for y, x, step, count, height in rows:
            centre_y = y + height / 2
            centres = x + step * (numpy.arange(count) + 0.5)
            sites_count += count
            if not len(flops):
                continue
            distance = (numpy.abs(centres[:, None] - flop_x[None, :])
                        + numpy.abs(flop_y - centre_y)[None, :]).min(axis=1)
            outside += int((distance > reach).sum())
            index = int(distance.argmax())
            if distance[index] > farthest[0]:
                farthest = (float(distance[index]), (float(centres[index]), centre_y))
        if not flops or not sites_count:
            rule("reach", False, f"{len(flops)} spare flops and {sites_count} placement sites: nothing to measure")
        elif outside:
            rule("reach", False, f"{outside} of {sites_count} sites farther than {REACH:.0f} um from a spare flop; "
                 f"farthest at ({farthest[1][0] / units:.2f}, {farthest[1][1] / units:.2f}) um, "
                 f"{farthest[0] / units:.1f} um away")
        else:
            rule("reach", True, f"{sites_count} sites within {REACH:.0f} um of a spare flop "
                 f"({len(flops)} flops; farthest {farthest[0] / units:.1f} um)")

        # Revision: both tie cells of a bit in one row and abutted, exactly one wired, and that one
        # reaching hrdata of its own bit alone through gates
        drivers_of = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net and directions.get((cell, pin)) == "OUTPUT":
                    drivers_of.setdefault(name, []).append(net)

        def read_ports(net, depth=24):
            found = set()
            frontier = [net]
            seen = set()
            for _ in range(depth):
                following = []
                for current in frontier:
                    if re.match(r"^hrdata\[\d+\]$", current):
                        found.add(int(current[7:-1]))
                    for load, pin in [item.split("/", 1) for item in loads.get(current, [])]:
                        if load in seen or re.match(r"^(SDF|DFF|DHL|DLL|ICG)", instances[load][0]):
                            continue
                        seen.add(load)
                        following.extend(drivers_of.get(load, []))
                frontier = following
            return found

        revision = 0
        faults = []
        for bit in range(8):
            high, low = (f"u_regfile.g_revision[{bit}].u_{side}" for side in ("high", "low"))
            if high not in boxes or low not in boxes or high not in instances or low not in instances:
                faults.append(f"bit {bit} lacks a tie cell")
                continue
            a, b = sorted((boxes[high], boxes[low]))
            if a[1] != b[1] or a[2] != b[0]:
                faults.append(f"bit {bit}'s tie cells are not abutted")
            wired = [side for side, name in (("high", high), ("low", low))
                     if loads.get(next(iter(instances[name][1].values()), None) or "")]
            if len(wired) != 1:
                faults.append(f"bit {bit} has {len(wired)} wired tie cells")
                continue
            net = next(iter(instances[high if wired[0] == "high" else low][1].values()))
            ports = read_ports(net)
            if ports != {bit}:
                faults.append(f"bit {bit}'s wired tie cell reaches hrdata{sorted(ports)}")
            revision |= (wired[0] == "high") << bit
        expected = int(args.revision, 0)
        rule("revision", not faults and revision == expected,
             f"0x{revision:02X} in metal (expected 0x{expected:02X}), pairs abutted, one wired a bit"
             + (f"; {faults[0]}" if faults else ""))

        # Utilization at placement, as the floorplan check counts it, with and without the spares
        if args.placed:
            placed_top, placed_sections = read_def(args.placed)
            area = {"all": 0.0, "spares": 0.0}
            for words in placed_sections.get("COMPONENTS", []):
                name, master = words[0].replace("\\", ""), words[1]
                if master not in masters or masters[master][1] is None:
                    raise InputError(f"no LEF size for {master} of {name}")
                if PHYSICAL.match(master) and not master.startswith("TAPCELL"):
                    continue
                area["all"] += masters[master][1] * masters[master][2]
                if SPARE_NAME.match(name):
                    area["spares"] += masters[master][1] * masters[master][2]
            placed_rows = [words for words in placed_top if words[0] == "ROW"]
            if not placed_rows:
                raise InputError(f"{args.placed} has no ROW")
            xs = [int(w[3]) for w in placed_rows] + [int(w[3]) + round(int(w[7]) * sites[w[2]][0] * units) for w in placed_rows]
            ys = [int(w[4]) for w in placed_rows] + [int(w[4]) + round(sites[w[2]][1] * units) for w in placed_rows]
            core_area = (max(xs) - min(xs)) * (max(ys) - min(ys)) / units ** 2
            print(f"{'utilization':<12} at placement {100 * area['all'] / core_area:.1f}% with the spares, "
                  f"{100 * (area['all'] - area['spares']) / core_area:.1f}% without ({area['spares']:.1f} um2 of spares, "
                  f"core {core_area:.0f} um2)")

        if args.image:
            scale = 4
            xs = [r[1] for r in rows] + [r[1] + r[2] * r[3] for r in rows]
            ys = [r[0] for r in rows] + [r[0] + r[4] for r in rows]
            x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
            width = int((x1 - x0) / units * scale) + 1
            height = int((y1 - y0) / units * scale) + 1
            pixels = [[0] * (3 * width) for _ in range(height)]

            def paint(bx0, by0, bx1, by1, colour):
                for py in range(max(0, int((by0 - y0) / units * scale)), min(height, int((by1 - y0) / units * scale) + 1)):
                    row = pixels[height - 1 - py]
                    for px in range(max(0, int((bx0 - x0) / units * scale)), min(width, int((bx1 - x0) / units * scale) + 1)):
                        row[3 * px:3 * px + 3] = colour

            for y, x, step, count, h in rows:
                paint(x, y, x + step * count, y + h, (60, 60, 60))
            for box in macros:
                paint(box[0], box[1], box[2], box[3], (120, 170, 90))
            for names in clusters.values():
                for name in names:
                    box = boxes[name]
                    paint(box[0] - units, box[1] - units, box[2] + units, box[3] + units, (230, 40, 90))
            write_png(args.image, width, height, pixels)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"spares: cannot check: {error} FAIL")
        return 1
    print(f"spares: {sum(results)} of {len(results)} rules pass {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
