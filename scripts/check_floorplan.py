#!/usr/bin/env python3
"""Floorplan and scan targets of the placed lane, from its DEF and the flow's settings."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
MACRO_ORIENTS = ("N", "FN")
PIN_EDGE_TOLERANCE = 1.0


class InputError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split("#")[0].split():
                yield number, token


def read_lefs(paths):
    """Masters (class, width, height), sites (width, height) and routing layers in order."""
    masters = {}
    sites = {}
    layers = []
    for path in paths:
        kind = None
        name = None
        layer_type = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE", "LAYER") and len(words) == 2 and kind is None:
                kind, name = words
                layer_type = None
                if kind == "MACRO":
                    masters[name] = ["", None, None]
            elif kind and words[0] == "END" and len(words) == 2 and words[1] == name:
                if kind == "LAYER" and layer_type == "ROUTING":
                    layers.append(name)
                kind = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif kind in ("MACRO", "SITE") and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: cannot parse '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name][1:] = size
                else:
                    sites[name] = size
            elif kind == "LAYER" and words[0] == "TYPE":
                layer_type = words[1]
    return masters, sites, layers


def read_statement(stream, first=None):
    words = [first] if first else []
    for number, token in stream:
        if token == ";":
            return words
        if token.endswith(";"):
            words.append(token[:-1])
            return words
        words.append(token)
    raise InputError("the DEF ends inside a statement")


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "HISTORY", "TECHNOLOGY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


def read_def(path):
    """Statements of the DEF: top-level ones by keyword, section entries by section."""
    stream = tokens_of(path)
    top = []
    sections = {}
    for number, token in stream:
        if token == "END":
            _, name = next(stream)
            if name == "DESIGN":
                return top, sections
            raise InputError(f"{path}:{number}: END {name} outside its section")
        if token in SECTIONS:
            read_statement(stream, token)
            entries = sections.setdefault(token, [])
            for number, word in stream:
                if word == "END":
                    _, name = next(stream)
                    if name != token:
                        raise InputError(f"{path}:{number}: END {name} inside {token}")
                    break
                if word == "-":
                    entries.append(read_statement(stream))
                elif token == "PROPERTYDEFINITIONS":
                    read_statement(stream, word)
                else:
                    raise InputError(f"{path}:{number}: cannot parse '{word}' in {token}")
        elif token in STATEMENTS:
            top.append(read_statement(stream, token))
        else:
            raise InputError(f"{path}:{number}: cannot parse '{token}'")
    raise InputError(f"{path}: no END DESIGN")


def placement(words, what):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            try:
                assert words[index + 1] == "(" and words[index + 4] == ")"
                return int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (AssertionError, IndexError, ValueError):
                raise InputError(f"cannot parse the placement of {what}: {' '.join(words)}")
    return None


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_chains(path):
    """Chain number to its flops and latches, from lines 'chain position kind name clock' in shift order."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or \
                words[2] not in ("port", "flop", "latch"):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        chain, position, kind, name = int(words[0]), int(words[1]), words[2], words[3]
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise InputError(f"{path}:{number}: position {position} of chain {chain} out of order")
        elements.append((kind, name))
    for chain, elements in chains.items():
        ends = [elements[0], elements[-1]]
        if len(elements) < 2 or ends != [("port", f"scan_in[{chain}]"), ("port", f"scan_out[{chain}]")] or \
                any(kind == "port" for kind, name in elements[1:-1]):
            raise InputError(f"{path}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    return chains


def layer_range(text, layers):
    match = re.fullmatch(r"(\w+)-(\w+)", text or "")
    if not match or match.group(1) not in layers or match.group(2) not in layers:
        raise InputError(f"cannot parse the layer range '{text}'")
    return layers.index(match.group(1)), layers.index(match.group(2))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with scan flops")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--chains", required=True, help="the scan chain list the flow writes")
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the ASAP7 platform)")
    args = parser.parse_args()

    results = []

    def rule(name, passed, text):
        results.append(passed)
        print(f"{name:<14} {text:<96} {'PASS' if passed else 'FAIL'}")

    try:
        for path in [args.def_path, args.settings, args.chains] + (args.lef or []):
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        lef_paths = args.lef or sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
        tech = [path for path in lef_paths if "_tech_" in os.path.basename(path)]
        if not tech:
            raise InputError("no technology LEF among the LEF files")
        masters, sites, layers = read_lefs(tech + [path for path in lef_paths if path not in tech])
        settings = read_settings(args.settings)
        top, sections = read_def(args.def_path)
        chains = read_chains(args.chains)
        for name in ("macro_halo", "flow_signal_layers", "flow_clock_layers"):
            if name not in settings:
                raise InputError(f"{args.settings} sets no {name}")
        halo = float(settings["macro_halo"])

        # Header: units, die and rows
        units = die = None
        rows = []
        for words in top:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise InputError("DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "ROW":
                site = sites.get(words[2])
                if site is None or words[6] != "DO" or words[8] != "BY":
                    raise InputError(f"cannot parse '{' '.join(words)}'")
                x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                rows.append((x, y, x + round(count_x * site[0] * units), y + round(count_y * site[1] * units)))
        if units is None or die is None or not rows:
            raise InputError("the DEF has no UNITS, DIEAREA or ROW")

        # Components
        cells = []
        macros = []
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for words in sections.get("COMPONENTS", []):
            name, master = words[0], words[1]
            if master not in masters or masters[master][1] is None:
                raise InputError(f"no LEF size for {master} of {name}")
            kind, width, height = masters[master]
            where = placement(words, name)
            if where is None:
                raise InputError(f"{name} is not placed")
            x, y, orient = where
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + round(width * units), y + round(height * units))
            group = "macros" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "cells"
            area[group] += width * height
            if group == "macros":
                macros.append((name, master, orient, box))
            elif group == "cells":
                cells.append((name, box))
        if not macros or not cells:
            raise InputError("the DEF has no macros or no cells")

        # Utilization
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        utilization = 100.0 * sum(area.values()) / core_area
        rule("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
             f"{utilization:.1f}% (cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f}"
             f" over core {core_area:.0f} um2; {UTILIZATION_TARGET - UTILIZATION_TOLERANCE:.0f}"
             f" to {UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f}%)")

        # Outline
        width = (die[2] - die[0]) / units
        height = (die[3] - die[1]) / units
        aspect = width / height
        rule("outline", abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE,
             f"die {width:.2f} x {height:.2f} um, width over height {aspect:.3f}"
             f" (3:2 within {100 * ASPECT_TOLERANCE:.0f}%, long edges north and south)")

        # Halos
        margin = round(halo * units)
        intruders = []
        for name, master, orient, box in macros:
            keep_out = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
            intruders += [(cell, name) for cell, cell_box in cells if overlaps(cell_box, keep_out)]
        text = f"{len(intruders)} cells other than taps within {halo} um of {len(macros)} macros"
        if intruders:
            text += f", such as {intruders[0][0]} at {intruders[0][1]}"
        rule("halos", not intruders, text)

        # Pin sides
        misplaced = []
        pins = [words for words in sections.get("PINS", [])
                if not ("SPECIAL" in words or "POWER" in words or "GROUND" in words)]
        for words in pins:
            name = words[0]
            where = placement(words, name)
            if where is None:
                misplaced.append(f"{name} unplaced")
                continue
            x, y = where[0] / units, where[1] / units
            distances = {"west": x - die[0] / units, "east": die[2] / units - x,
                         "south": y - die[1] / units, "north": die[3] / units - y}
            edge = min(distances, key=distances.get)
            prefix = name.split("_")[0] + "_"
            wanted = {"res_": "west", "coef_": "east", "md_": "north"}.get(prefix, "south")
            if edge != wanted or distances[edge] > PIN_EDGE_TOLERANCE:
                misplaced.append(f"{name} {edge}")
        text = f"{len(misplaced)} of {len(pins)} ports off their edge (res_ west, coef_ east, md_ north, others south)"
        if misplaced:
            text += f", such as {misplaced[0]}"
        rule("pin sides", bool(pins) and not misplaced, text)

        # Macro orientation
        turned = [f"{name} {orient}" for name, master, orient, box in macros if orient not in MACRO_ORIENTS]
        text = f"{len(turned)} of {len(macros)} macros not N or FN (R0 or MY)"
        if turned:
            text += f", such as {turned[0]}"
        rule("orientation", not turned, text)

        # Routing layers: the flow's settings, pin shapes and any wires in the DEF
        limit = layers.index(TOP_SIGNAL_LAYER)
        above = []
        for name in ("flow_signal_layers", "flow_clock_layers"):
            low, high = layer_range(settings[name], layers)
            if high > limit:
                above.append(f"{name} {settings[name]}")
        for words in pins:
            for index, word in enumerate(words[:-1]):
                if word == "LAYER" and words[index + 1] not in layers[:limit + 1]:
                    above.append(f"pin {words[0]} on {words[index + 1]}")
        for words in sections.get("NETS", []):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and words[index + 1] not in layers[:limit + 1]:
                    above.append(f"net {words[0]} on {words[index + 1]}")
                    break
        supply_layers = set()
        for words in sections.get("SPECIALNETS", []):
            wired = {words[index + 1] for index, word in enumerate(words[:-1])
                     if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON")}
            high = wired & set(SUPPLY_LAYERS)
            if high and not ("POWER" in words or "GROUND" in words):
                above.append(f"special net {words[0]} on {sorted(high)[0]}")
            if "POWER" in words or "GROUND" in words:
                supply_layers |= high
        text = (f"signals {settings['flow_signal_layers']}, clocks {settings['flow_clock_layers']},"
                f" nothing but supplies above {TOP_SIGNAL_LAYER} (supplies on {' '.join(sorted(supply_layers)) or 'none'})")
        if above:
            text += f"; {len(above)} above, such as {above[0]}"
        rule("layers", not above, text)

        # Scan chains: count, balance by flops, and every scan flop on exactly one chain
        flops = {chain: [name for kind, name in elements if kind == "flop"] for chain, elements in chains.items()}
        latches = sum(kind == "latch" for elements in chains.values() for kind, name in elements)
        lengths = [len(names) for names in flops.values()]
        mean = sum(lengths) / len(lengths) if lengths else 0.0
        spread = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
        rule("chains", sorted(chains) == list(range(CHAIN_COUNT)) and spread <= CHAIN_SPREAD,
             f"{len(chains)} chains (want {CHAIN_COUNT}) of {min(lengths, default=0)} to {max(lengths, default=0)}"
             f" flops around a mean of {mean:.1f}, {100 * spread:.1f}% off (at most {100 * CHAIN_SPREAD:.0f}%),"
             f" {latches} lockup latches")
        # Spare flops stay off the chains with their scan inputs tied (Build chapter, Spare cells)
        spares = {words[0] for words in sections["COMPONENTS"]
                  if words[1].startswith("SDF") and re.match(r"^spare_\d+_\d+_\w+$", words[0])}
        placed = {words[0].replace("\\", "") for words in sections["COMPONENTS"]
                  if words[1].startswith("SDF") and words[0] not in spares}
        listed = [name.replace("\\", "") for names in flops.values() for name in names]
        repeated = len(listed) - len(set(listed))
        missing = placed - set(listed)
        unknown = set(listed) - placed
        text = (f"{len(placed)} scan flops placed, {len(listed)} on chains: {len(missing)} off the chains,"
                f" {repeated} listed twice, {len(unknown)} listed but not placed as scan flops,"
                f" {len(spares)} spare flops left out")
        if missing or unknown:
            text += f", such as {sorted(missing or unknown)[0]}"
        rule("chain cover", bool(placed) and not (missing or repeated or unknown), text)

    except (InputError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"{'input':<14} {str(error):<96} FAIL")
        return 1

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
