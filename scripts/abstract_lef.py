#!/usr/bin/env python3
"""Obstructions of a block's abstract LEF cut back around its pins.

The abstract from the flow obstructs every used layer over the whole block, its own pins
included, so nothing could connect to them. Each layer keeps its obstruction, less a cut-out of
one routing pitch around every pin on that layer: the signal pins at the block's edges and the
supply straps on the top layer, which are all the block has there.
"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return pitches


def read_abstract(path):
    """Lines up to the obstruction, the block's size, its pins' shapes and the obstructed layers."""
    lines = open(path).read().split("\n")
    size = None
    pins = []
    obstruction = None
    pin = use = layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin, use = words[1], "SIGNAL"
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins.append((pin, use, layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words == ["OBS"]:
            obstruction = number
            break
    if size is None or obstruction is None or not pins:
        raise InputError(f"{path}: no SIZE, OBS or pin shapes")
    layers = []
    end = None
    for number in range(obstruction + 1, len(lines)):
        words = lines[number].split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
        elif words == ["END"]:
            end = number
            break
        elif words[:1] != ["RECT"]:
            raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
    if end is None:
        raise InputError(f"{path}: the obstruction has no END")
    return lines[:obstruction], size, pins, layers, lines[end + 1:]


def subtract(box, holes):
    """The box less the holes, as rectangles: vertical slabs between hole edges, merged where equal."""
    x0, y0, x1, y1 = box
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x0, x1, *(hole[0] for hole in holes), *(hole[2] for hole in holes)})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        at = y0
        for bottom, top in covered:
            if bottom > at:
                free.append((at, bottom))
            at = max(at, top)
        if at < y1:
            free.append((at, y1))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, bottom, right, top) for left, right, free in slabs for bottom, top in free]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from the flow, every used layer obstructed")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' pitches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pitches = read_pitches(args.tech)
        head, (width, height), pins, layers, tail = read_abstract(args.abstract)
    except (InputError, OSError) as error:
        sys.exit(f"abstract lef: {error}")

    body = ["  OBS"]
    for layer in layers:
        shapes = [rect for pin, use, pin_layer, rect in pins if pin_layer == layer]
        if shapes and layer not in pitches:
            sys.exit(f"abstract lef: no pitch for {layer}, which holds pins")
        margin = pitches.get(layer, 0.0)
        holes = [(a - margin, b - margin, c + margin, d + margin) for a, b, c, d in shapes]
        rects = subtract((0.0, 0.0, width, height), holes)
        body.append(f"    LAYER {layer} ;")
        body += ["     RECT  " + " ".join(number(value) for value in rect) + " ;" for rect in rects]
        area = sum((c - a) * (d - b) for a, b, c, d in rects)
        print(f"abstract lef: {layer:<5} {len(shapes):4d} pin shapes cut out, "
              f"{len(rects):4d} rectangles, {100 * area / (width * height):6.2f}% obstructed")
    body.append("  END")
    with open(args.out, "w") as out:
        out.write("\n".join(head + body + tail))


if __name__ == "__main__":
    main()
