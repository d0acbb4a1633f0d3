#!/usr/bin/env python3
"""SLVT share of the standard cells of a Verilog netlist or a DEF."""

import argparse
import collections
import re
import sys

LIMIT_PERCENT = 28.0

# Taps, fillers and decaps carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


class InputError(Exception):
    pass


def netlist_counts(path):
    """Leaf masters of the top module, with hierarchy expanded."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    for number, statement in enumerate(text.split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            current = None
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            current = modules.setdefault(re.match(r"[\w$]+", words[1]).group(0), collections.Counter())
            continue
        if current is None:
            raise InputError(f"{path}: cannot parse '{' '.join(words[:4])}' outside a module")
        if words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse '{' '.join(words[:4])}'")
        current[match.group(1)] += 1
    if not modules:
        raise InputError(f"{path}: no module")
    used = {master for counter in modules.values() for master in counter}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules ({' '.join(tops)})")

    def leaves(name):
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in leaves(master).items():
                    total[leaf] += count * inner
            else:
                total[master] += count
        return total

    return leaves(tops[0])


def def_counts(path):
    counts = collections.Counter()
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            return counts
        if inside:
            statement += words
            if statement[-1].endswith(";"):
                if statement[0] != "-" or len(statement) < 3:
                    raise InputError(f"{path}: cannot parse '{' '.join(statement[:4])}'")
                counts[statement[2]] += 1
                statement = []
    raise InputError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist (.v) or a DEF (.def)")
    args = parser.parse_args()
    try:
        counts = def_counts(args.design) if args.design.endswith(".def") else netlist_counts(args.design)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"slvt share     {error}  FAIL")
        return 1

    cells = sum(count for master, count in counts.items() if STANDARD.search(master) and not PHYSICAL.match(master))
    slvt = sum(count for master, count in counts.items() if master.endswith("_SL") and not PHYSICAL.match(master))
    others = sum(count for master, count in counts.items() if not STANDARD.search(master))
    share = 100.0 * slvt / cells if cells else 100.0
    passed = cells > 0 and share <= LIMIT_PERCENT
    print(f"slvt share     {share:.1f}% ({slvt} SLVT of {cells} standard cells, {others} macros and other"
          f" instances aside; at most {LIMIT_PERCENT:.0f}%)  {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
