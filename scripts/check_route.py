#!/usr/bin/env python3
"""Router DRC count and final slack of every mode, against the listed misses.

A miss passes only where signoff/pending has a row for it: flow_drc, flow_setup_MODE or
flow_hold_MODE (a key without a colon, so it is the project's own).
"""
import argparse
import re
import sys

MODES = ("func", "mbist", "shift")
SUMMARY = re.compile(r"^(\w+) (setup at ss|hold at ff): worst (-?[\d.]+) ps, total (-?[\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with route/ and final/ reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        listed = {line.split()[0] for line in open(args.pending) if line.strip()}
    except OSError:
        listed = set()

    results = []
    try:
        count = open(f"{args.reports}/route/drc_count.txt").read().split()
        drc = int(count[0])
    except (OSError, IndexError, ValueError) as error:
        print(f"router drc: cannot read the count ({error}) FAIL")
        return 1
    results.append(("flow_drc", f"router drc {drc} violations", drc == 0))

    for mode in MODES:
        path = f"{args.reports}/final/{mode}.summary.txt"
        try:
            lines = [line.strip() for line in open(path) if line.strip()]
        except OSError as error:
            print(f"{mode}: missing input {path} ({error}) FAIL")
            return 1
        found = {}
        for line in lines:
            match = SUMMARY.match(line)
            if not match or match.group(1) != mode:
                print(f"{mode}: cannot parse '{line}' in {path} FAIL")
                return 1
            found[match.group(2)] = float(match.group(3))
        for check, key in (("setup at ss", "setup"), ("hold at ff", "hold")):
            if check not in found:
                print(f"{mode}: no '{check}' line in {path} FAIL")
                return 1
            worst = found[check]
            results.append((f"flow_{key}_{mode}", f"{mode} {check} worst {worst:.1f} ps", worst >= 0))

    failed = 0
    for key, text, ok in results:
        if ok:
            print(f"{text} pass")
        elif key in listed:
            print(f"{text} listed in {args.pending} as {key}")
        else:
            print(f"{text} FAIL")
            failed += 1
    print(f"{len(results) - failed} of {len(results)} pass or are listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
