#!/usr/bin/env python3
"""Places the spare cell clusters and the metal revision's tie cell pairs on a globally placed lane.

Reads the DEF after global placement and writes one line per cell:
    cluster INDEX INSTANCE MASTER X Y ORIENT      (DEF units)
    revision BIT INSTANCE MASTER X Y ORIENT
"""
import argparse
import fnmatch
import math
import re
import sys


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    settings = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^set\s+(spare_\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    needed = ["spare_flops", "spare_gates", "spare_low", "spare_high", "spare_pitch",
              "spare_window", "spare_reach", "spare_edge_west", "spare_edge_east", "spare_edge_other",
              "spare_macro_clearance", "spare_pin_keepout", "spare_pin_clearance"]
    for name in needed:
        if name not in settings:
            fail(f"{path} sets no {name}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    cells = []
    core = None
    with open(path) as file:
        text = file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    units = int(match.group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), orient, int(x), int(x) + int(count) * int(step), int(step)))
    if not rows:
        fail(f"{path} has no rows")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            if "UNPLACED" in entry:
                fail(f"unplaced component: {entry.split()[1]}")
            fail(f"can't read component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        cells.append((name.replace("\\", ""), master, status, int(x), int(y),
                      int(round(width * units)), int(round(height * units)), orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins.append((name.group(1).replace("\\", ""), int(place.group(1)), int(place.group(2))))
    xs = [row[2] for row in rows] + [row[3] for row in rows]
    ys = [row[0] for row in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + int(round(0.27 * units)))
    return units, rows, cells, core, pins


class Grid:
    """Cell area per bin, from the global placement."""

    def __init__(self, core, size):
        self.core = core
        self.size = size
        self.columns = (core[2] - core[0]) // size + 1
        self.lines = (core[3] - core[1]) // size + 1
        self.area = [[0.0] * self.columns for _ in range(self.lines)]

    def add(self, x, y, width, height):
        for line in range(max(0, (y - self.core[1]) // self.size),
                          min(self.lines, (y + height - self.core[1]) // self.size + 1)):
            for column in range(max(0, (x - self.core[0]) // self.size),
                                min(self.columns, (x + width - self.core[0]) // self.size + 1)):
                left = self.core[0] + column * self.size
                bottom = self.core[1] + line * self.size
                overlap_x = min(x + width, left + self.size) - max(x, left)
                overlap_y = min(y + height, bottom + self.size) - max(y, bottom)
                if overlap_x > 0 and overlap_y > 0:
                    self.area[line][column] += overlap_x * overlap_y

    def density(self, x0, y0, x1, y1):
        total = 0.0
        bins = 0
        for line in range(max(0, (y0 - self.core[1]) // self.size), min(self.lines, (y1 - self.core[1]) // self.size + 1)):
            for column in range(max(0, (x0 - self.core[0]) // self.size), min(self.columns, (x1 - self.core[0]) // self.size + 1)):
                total += self.area[line][column]
                bins += 1
        return total / max(1, bins * self.size * self.size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    units, rows, cells, core, pins = read_def(args.def_path, sizes)
    um = lambda value: int(round(float(value) * units))
    pitch = um(settings["spare_pitch"][0])
    window = um(settings["spare_window"][0])
    reach = um(settings["spare_reach"][0])
    clearance = um(settings["spare_macro_clearance"][0])
    row_height = um(0.27)

    flop_row = settings["spare_flops"] + settings["spare_low"] + settings["spare_high"]
    gate_row = settings["spare_gates"]
    for master in flop_row + gate_row:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    footprint = max(sum(um(sizes[m][0]) for m in flop_row), sum(um(sizes[m][0]) for m in gate_row))

    # Rows by height, each as the spans it covers
    spans = {}
    orients = {}
    step = rows[0][4]
    for y, orient, x0, x1, row_step in rows:
        spans.setdefault(y, []).append((x0, x1))
        orients[y] = orient
    row_ys = sorted(spans)

    # Obstacles: fixed cells (taps, macros) and the macros' clearance
    fixed = [cell for cell in cells if cell[2] in ("FIXED", "FIRM", "COVER")]
    macros = [cell for cell in fixed if cell[6] > row_height]
    blocked = {}
    for name, master, status, x, y, width, height, orient in fixed:
        if height <= row_height:
            blocked.setdefault(y, []).append((x, x + width))

    grid = Grid(core, um(2.0))
    for name, master, status, x, y, width, height, orient in cells:
        if status == "PLACED":
            grid.add(x, y, width, height)

    # Boxes around the pins whose input paths have the least window, where the pin flops and their
    # hold chains stand
    clearance_pin = um(settings["spare_pin_clearance"][0])
    keepout = [(x - clearance_pin, y - clearance_pin, x + clearance_pin, y + clearance_pin)
               for name, x, y in pins
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["spare_pin_keepout"])]
    if not keepout:
        fail("no pin matches spare_pin_keepout")

    west = core[0] + um(settings["spare_edge_west"][0])
    east = core[2] - um(settings["spare_edge_east"][0])
    south = core[1] + um(settings["spare_edge_other"][0])
    north = core[3] - um(settings["spare_edge_other"][0])
    taken = {}

    def fits(x, y, strips=True):
        left, right = (west, east) if strips else (core[0] + um(settings["spare_edge_other"][0]),
                                                   core[2] - um(settings["spare_edge_other"][0]))
        if x < left or x + footprint > right or y < south or y + 2 * row_height > north:
            return False
        for row_y in (y, y + row_height):
            if row_y not in spans:
                return False
            if not any(x0 <= x and x + footprint <= x1 for x0, x1 in spans[row_y]):
                return False
            for x0, x1 in blocked.get(row_y, []) + taken.get(row_y, []):
                if x0 < x + footprint and x < x1:
                    return False
        for x0, y0, x1, y1 in keepout:
            if x0 < x + footprint and x < x1 and y0 < y + 2 * row_height and y < y1:
                return False
        for name, master, status, mx, my, width, height, orient in macros if strips else []:
            if (mx - clearance < x + footprint and x < mx + width + clearance and
                    my - clearance < y + 2 * row_height and y < my + height + clearance):
                return False
        return True

    def place_cluster(cx, cy, radius, nearest=False):
        best = None
        for index in range(len(row_ys) - 1):
            y = row_ys[index]
            if abs(y + row_height - cy) > radius:
                continue
            if row_ys[index + 1] != y + row_height:
                continue
            # A flop row that faces the gate row keeps the cluster on one shared rail
            for x in range(cx - radius - footprint // 2, cx + radius - footprint // 2 + 1, step * 10):
                x = core[0] + (x - core[0]) // step * step
                if abs(x + footprint // 2 - cx) + abs(y + row_height - cy) > radius + footprint // 2:
                    continue
                if not fits(x, y, strips=not nearest):
                    continue
                distance = abs(x + footprint // 2 - cx) + abs(y + row_height - cy)
                density = grid.density(x - um(3), y - um(3), x + footprint + um(3), y + 2 * row_height + um(3))
                score = (distance, density) if nearest else (density, distance)
                if best is None or score < best[0]:
                    best = (score, x, y)
        return best

    clusters = []

    # A lattice point takes the emptiest spot near it. A site out of reach takes the nearest spot,
    # in the strips too.
    def add(cx, cy, nearest=False):
        if not nearest:
            cx = min(max(cx, west + footprint // 2), east - footprint // 2)
        cy = min(max(cy, south + row_height), north - row_height)
        for radius in (window, 2 * window, 3 * window, 4 * window):
            best = place_cluster(cx, cy, radius, nearest)
            if best:
                score, x, y = best
                for row_y in (y, y + row_height):
                    taken.setdefault(row_y, []).append((x - um(1.0), x + footprint + um(1.0)))
                clusters.append((x, y))
                return True
        return False

    # A diamond lattice: every point of the core lies within one pitch (Manhattan) of a lattice point
    j = 0
    y = core[1] + pitch // 2
    while y < core[3]:
        x = core[0] + (pitch if j % 2 else 0)
        while x < core[2] + pitch:
            add(x, y)
            x += 2 * pitch
        y += pitch
        j += 1

    # Flop centres of each cluster
    def flop_centres():
        centres = []
        for x, y in clusters:
            offset = 0
            for master in settings["spare_flops"]:
                width = um(sizes[master][0])
                centres.append((x + offset + width // 2, y + row_height // 2))
                offset += width
        return centres

    # Rows or sites out of reach get a cluster of their own, nearest the worst site first
    for attempt in range(200):
        centres = flop_centres()
        worst = None
        for row_y in row_ys:
            site_y = row_y + row_height // 2
            near = [(cx, reach - abs(site_y - cy)) for cx, cy in centres if abs(site_y - cy) <= reach]
            intervals = sorted((cx - r, cx + r) for cx, r in near)
            for x0, x1 in spans[row_y]:
                position = x0 + step // 2
                for left, right in intervals:
                    if left > position:
                        break
                    position = max(position, right + 1)
                if position <= x1 - step // 2:
                    worst = (position, site_y)
                    break
            if worst:
                break
        if not worst:
            break
        if not add(worst[0], worst[1], nearest=True):
            fail(f"no room for a cluster near ({worst[0] / units:.2f}, {worst[1] / units:.2f}) um")
    else:
        fail("coverage not reached after 200 added clusters")

    # Revision pairs: both tie cells of a bit side by side, where global placement put the wired one
    with open(args.def_path) as file:
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", file.read(), re.M | re.S)
    if not nets:
        fail(f"{args.def_path} has no NETS section")
    pins = {}
    for entry in nets.group(1).split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        for instance, pin in members:
            if "g_revision" in instance:
                pins[instance.replace("\\", "")] = len(members)
    placed = {cell[0]: cell for cell in cells}
    pairs = []
    for bit in range(8):
        names = [f"u_regfile.g_revision[{bit}].u_high", f"u_regfile.g_revision[{bit}].u_low"]
        for name in names:
            if name not in placed:
                fail(f"revision bit {bit} lacks {name}")
        wired = [name for name in names if pins.get(name, 0) > 1]
        if len(wired) != 1:
            fail(f"revision bit {bit} has {len(wired)} wired tie cells")
        anchor = placed[wired[0]]
        width = sum(um(sizes[placed[name][1]][0]) for name in names)
        best = None
        for row_y in row_ys:
            if abs(row_y - anchor[4]) > um(5):
                continue
            for x in range(anchor[3] - um(5), anchor[3] + um(5), step):
                x = core[0] + (x - core[0]) // step * step
                if not any(x0 <= x and x + width <= x1 for x0, x1 in spans[row_y]):
                    continue
                if any(x0 < x + width and x < x1 for x0, x1 in blocked.get(row_y, []) + taken.get(row_y, [])):
                    continue
                distance = abs(x - anchor[3]) + abs(row_y - anchor[4])
                if best is None or distance < best[0]:
                    best = (distance, x, row_y)
        if not best:
            fail(f"no room for revision bit {bit} near its wired tie cell")
        distance, x, row_y = best
        taken.setdefault(row_y, []).append((x, x + width))
        for name in names:
            pairs.append((bit, name, placed[name][1], x, row_y, orients[row_y]))
            x += um(sizes[placed[name][1]][0])

    with open(args.out, "w") as out:
        for index, (x, y) in enumerate(clusters):
            for row_y, masters, first in ((y, flop_row, 0), (y + row_height, gate_row, len(flop_row))):
                offset = 0
                for position, master in enumerate(masters):
                    kind = re.sub(r"_ASAP7.*", "", master).lower()
                    out.write(f"cluster {index} spare_{index}_{first + position}_{kind} {master} "
                              f"{x + offset} {row_y} {orients[row_y]}\n")
                    offset += um(sizes[master][0])
        for bit, name, master, x, y, orient in pairs:
            out.write(f"revision {bit} {name} {master} {x} {y} {orient}\n")

    area = len(clusters) * sum(sizes[m][0] * sizes[m][1] for m in flop_row + gate_row)
    print(f"spare_plan: {len(clusters)} clusters of {len(flop_row) + len(gate_row)} cells, "
          f"{area:.1f} um2, footprint {footprint / units:.3f} um by 2 rows")


if __name__ == "__main__":
    main()
