#!/usr/bin/env python3
"""Cycle trace of a sustained stream of one block size in the workload run.

Builds the testbench with tb/rdo_lane_trace.sv bound into the lane, runs
+test=workload +trace, and prints for the steady-state candidates of one size
where each candidate's cycles go: its input beats, both passes of both engines,
the tails between them, the SSE reads, and what each engine does per interval.
"""
import argparse
import collections
import os
import re
import statistics
import subprocess
import sys

SIZES = {
    "4x4": 0, "8x8": 1, "16x16": 2, "32x32": 3, "4x8": 4, "8x4": 5, "8x16": 6,
    "16x8": 7, "16x32": 8, "32x16": 9, "4x16": 10, "16x4": 11, "8x32": 12,
    "32x8": 13,
}

# Width and height of each size code, as log2
SIZE_SIDES = {
    0: (2, 2), 1: (3, 3), 2: (4, 4), 3: (5, 5), 4: (2, 3), 5: (3, 2), 6: (3, 4), 7: (4, 3),
    8: (4, 5), 9: (5, 4), 10: (2, 4), 11: (4, 2), 12: (3, 5), 13: (5, 3),
}

# Cycles from the write of a held tile to the first read that may take it:
# the tile leaves the engine a cycle before its write, and the beat that takes
# it enters the engine BYPASS_DELAY (2) cycles after that, FEED_DEPTH (6)
# cycles after its read
BYPASS_EARLY = -1 + 2 - 6

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Phases of a candidate, as (label, event, which end)
PHASES = [
    ("header granted", "grant", "first"),
    ("first input beat", "input", "first"),
    ("last input beat", "input", "last"),
    ("forward row pass, first beat in", "fwd_in row", "first"),
    ("forward row pass, last beat in", "fwd_in row", "last"),
    ("forward row pass, last result out", "fwd_out row", "last"),
    ("rows written", "rows_done", "first"),
    ("forward column pass issued", "fcol_issue", "first"),
    ("forward column pass, first read", "fcol_read", "first"),
    ("forward column pass, first beat in", "fwd_in column", "first"),
    ("forward column pass, last beat in", "fwd_in column", "last"),
    ("quantizer, last beat in", "quant_in", "last"),
    ("quantizer, last beat out", "quant_out", "last"),
    ("forward column pass written", "fcol_written", "first"),
    ("inverse row pass issued", "ipass_issue row", "first"),
    ("inverse row pass, first beat in", "inv_in row", "first"),
    ("inverse row pass, last beat in", "inv_in row", "last"),
    ("inverse row pass written", "irow_written", "first"),
    ("inverse column pass issued", "ipass_issue column", "first"),
    ("inverse column pass, first beat in", "inv_in column", "first"),
    ("inverse column pass, last beat in", "inv_in column", "last"),
    ("SSE, first residual read", "sse_read", "first"),
    ("SSE, last residual read", "sse_read", "last"),
    ("SSE result", "sse_done", "last"),
    ("md_ result", "md_result", "first"),
]

# Spans between phases that make up the candidate's path
SPANS = [
    ("input beats", "first input beat", "last input beat"),
    ("forward row pass (first to last beat in)", "forward row pass, first beat in", "forward row pass, last beat in"),
    ("forward row tail (last row beat in to first column beat in)", "forward row pass, last beat in",
     "forward column pass, first beat in"),
    ("  of it: last row beat in to rows written", "forward row pass, last beat in", "rows written"),
    ("  of it: rows written to column pass issued", "rows written", "forward column pass issued"),
    ("  of it: issued to first column beat in", "forward column pass issued", "forward column pass, first beat in"),
    ("forward column pass (first to last beat in)", "forward column pass, first beat in",
     "forward column pass, last beat in"),
    ("forward column tail and quantizer (to inverse row beat in)", "forward column pass, last beat in",
     "inverse row pass, first beat in"),
    ("inverse row pass (first to last beat in)", "inverse row pass, first beat in", "inverse row pass, last beat in"),
    ("inverse row tail (last row beat in to first column beat in)", "inverse row pass, last beat in",
     "inverse column pass, first beat in"),
    ("inverse column pass (first to last beat in)", "inverse column pass, first beat in",
     "inverse column pass, last beat in"),
    ("inverse column latency (first column beat in to first SSE read)", "inverse column pass, first beat in",
     "SSE, first residual read"),
    ("SSE reads", "SSE, first residual read", "SSE, last residual read"),
    ("last SSE read to md_ result", "SSE, last residual read", "md_ result"),
    ("first input beat to md_ result", "first input beat", "md_ result"),
]


def build_and_run(log, plusargs):
    build = os.path.join(ROOT, "build", "trace")
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "rdo_lane_tb", "-f", "tb/files.f",
               "tb/rdo_lane_trace.sv", "--Mdir", os.path.join(build, "verilator"), "-o", "rdo_lane_tb"]
    with open(os.path.join(build, "verilator.log"), "w") as out:
        if subprocess.call(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT) != 0:
            sys.exit("trace build failed, see build/trace/verilator.log")
    with open(log, "w") as out:
        status = subprocess.call([os.path.join(build, "verilator", "rdo_lane_tb"), *plusargs.split(),
                                  "+period_ns=0.741", "+trace"], cwd=ROOT, stdout=out,
                                 stderr=subprocess.STDOUT, timeout=900)
    if status != 0:
        sys.exit(f"trace run exited with {status}, see {log}")


def parse(log):
    line_re = re.compile(r"^TRACE (\d+) (\w+) (\d+)((?: +\w+)*)$")
    events = []
    passed = False
    with open(log) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text == "BENCH PASS":
                passed = True
            if not text.startswith("TRACE "):
                continue
            match = line_re.match(text.rstrip())
            if not match:
                sys.exit(f"unparsed trace line: {text}")
            cycle, name, seq, rest = match.groups()
            events.append((int(cycle), name, int(seq), rest.split()))
    if not passed:
        sys.exit(f"{log}: the workload run did not end with BENCH PASS")
    if not events:
        sys.exit(f"{log}: no trace lines (was the run made with +trace?)")
    return events


def candidates_of(events):
    """Per candidate (in grant order): its size, and first and last cycle of every event."""
    current = {}
    cands = []
    column_reader = None
    waits = collections.defaultdict(collections.Counter)
    for cycle, name, seq, rest in events:
        word = rest[0] if rest else None
        if name == "grant":
            cands.append({"size": int(rest[1]), "seq": seq, "first": {}, "last": {}, "count": collections.Counter()})
            current[seq] = len(cands) - 1
            continue
        if name in ("fcol_read", "fcol_bypass"):
            index = column_reader
        else:
            index = current.get(seq)
        if name == "fcol_issue":
            column_reader = index
        if index is None:
            continue
        key = name
        if name in ("fwd_in", "fwd_out", "ipass_issue", "inv_in", "inv_out", "ipass_done"):
            key = f"{name} {word}"
        if name in ("input_wait", "header_wait"):
            waits[index][f"{name} {word}" if word else name] += 1
            continue
        cand = cands[index]
        cand["first"].setdefault(key, cycle)
        cand["last"][key] = cycle
        cand["count"][key] += 1
    return cands, waits


def engine_use(events, start, end):
    """Cycles of each engine by pass and idle in [start, end)."""
    use = {"fwd": collections.Counter(), "inv": collections.Counter()}
    busy = {"fwd": set(), "inv": set()}
    for cycle, name, seq, rest in events:
        if start <= cycle < end and name in ("fwd_in", "inv_in"):
            engine = name[:3]
            use[engine][rest[0]] += 1
            busy[engine].add(cycle)
    for engine in use:
        use[engine]["idle"] = (end - start) - len(busy[engine])
    return use


def release_slack(events):
    """Per size and engine, the slack of every column pass's first read of the last row pair.

    Forward, the critical read is the first column's beat h/4 - 1, which reads
    quad 0 of the last row pair, and it must come after that tile's write.
    Inverse, it is the first read of the word that holds that tile, which must
    come after the last write into the word (a word holds four quads of a pair,
    or two pairs at 8 wide, or four pairs at 4 wide). At 32x32 both feeds take
    that tile from the result unit's held copy, so the read may come
    FEED_DEPTH - BYPASS_DELAY cycles before the tile leaves the engine, a cycle
    before its write. Slack 0 means the read came in the first cycle allowed.
    """
    name_of = {v: k for k, v in SIZES.items()}
    fwd_writes = collections.defaultdict(list)
    inv_writes = collections.defaultdict(list)
    for cycle, name, seq, rest in events:
        if name == "fwd_last_pair":
            fwd_writes[(seq, int(rest[1]))].append(cycle)
        elif name == "inv_last_pair":
            inv_writes[(seq, int(rest[1]), int(rest[2]))].append(cycle)

    # A tag comes back after four candidates, so the write of a pass is the one nearest its read
    def nearest(cycles, read):
        return min(cycles, key=lambda c: abs(c - read)) if cycles else None

    pending = None
    result = collections.defaultdict(list)
    for cycle, name, seq, rest in events:
        if name == "fcol_issue":
            pending = (seq, int(rest[1]), int(rest[2]), int(rest[3]))
        elif name == "fcol_read" and pending is not None:
            seq, kind, w_log2, h_log2 = pending
            pending = None
            read = cycle + (1 << (h_log2 - 2)) - 1
            write = nearest(fwd_writes[(seq, kind)], read)
            size = name_of.get(next((c for c, (w, h) in SIZE_SIDES.items() if (w, h) == (w_log2, h_log2)), -1))
            allowed = 1 if (w_log2, h_log2) != (5, 5) else BYPASS_EARLY
            if write is not None:
                result[("forward", size)].append(read - write - allowed)
        elif name == "ipass_issue" and rest[0] == "column":
            tx_type, w_log2, h_log2 = int(rest[1]), int(rest[2]), int(rest[3])
            quads = 1 << (w_log2 - 2)
            last_pair = (1 << (h_log2 - 1)) - 1
            lane = (last_pair * quads) % 4
            rest_of_word = min(3 - lane, quads - 1)
            word_beat = (last_pair // 4) * 2 if w_log2 == 2 else (1 << (h_log2 - 2)) - 1
            read = cycle + 1 + word_beat
            size = name_of.get(next((c for c, (w, h) in SIZE_SIDES.items() if (w, h) == (w_log2, h_log2)), -1))
            if (w_log2, h_log2) == (5, 5):
                write = nearest(inv_writes[(seq, tx_type, 0)], read)
                allowed = BYPASS_EARLY
            else:
                write = nearest(inv_writes[(seq, tx_type, rest_of_word)], read)
                allowed = 1
            if write is not None:
                result[("inverse", size)].append(read - write - allowed)
    return result


def print_slack(events):
    print("Column release: critical read minus the cycle allowed, over the whole run")
    slack = release_slack(events)
    for (engine, size), values in sorted(slack.items(), key=lambda item: (item[0][0], SIZES.get(item[0][1], 99))):
        print(f"  {engine:<8} {size:<6} passes {len(values):5d}, min {min(values):4d}, at 0: {values.count(0):5d}")
    bypassed = collections.Counter(name for _, name, _, _ in events if name in ("fcol_bypass", "icol_bypass"))
    print(f"  reads taking a held tile: forward {bypassed['fcol_bypass']}, inverse {bypassed['icol_bypass']}")
    if any(min(values) < 0 for values in slack.values()):
        sys.exit("a column pass read its last row pair before it was written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", default="32x32", choices=sorted(SIZES, key=SIZES.get))
    parser.add_argument("--log", help="parse this log of a +trace run instead of building and running")
    parser.add_argument("--run", default="+test=workload",
                        help="plusargs of the bench run to trace; runs other than the workload print the release slack only")
    args = parser.parse_args()

    log = args.log or os.path.join(ROOT, "build", "trace", args.run.replace("+", "").replace(" ", ",") + ".log")
    if not args.log:
        build_and_run(log, args.run)
    events = parse(log)
    cands, waits = candidates_of(events)
    if "test=workload" not in args.run:
        print_slack(events)
        return

    size = SIZES[args.size]
    group = [i for i, c in enumerate(cands) if c["size"] == size]
    if len(group) < 6:
        sys.exit(f"only {len(group)} candidates of {args.size} in the trace")
    # Steady state: the workload measures from the third md_ result on; drop the last, which nothing follows
    steady = group[2:-1]

    def at(index, label):
        event, end = next((e, w) for l, e, w in PHASES if l == label)
        cand = cands[index]
        table = cand["first"] if end == "first" else cand["last"]
        return table.get(event)

    print(f"Trace of the {args.size} stream of the workload run ({len(group)} candidates, "
          f"candidates {steady[0] - group[0] + 1} to {steady[-1] - group[0] + 1} averaged)")
    md = [at(i, "md_ result") for i in group]
    intervals = [b - a for a, b in zip(md[2:-1], md[3:])]
    print(f"interval between md_ results: mean {statistics.mean(intervals):.1f}, "
          f"min {min(intervals)}, max {max(intervals)} cycles")
    print()

    print("Phase, cycles after the candidate's first input beat (mean over steady candidates)")
    for label, _, _ in PHASES:
        values = [at(i, label) - at(i, "first input beat") for i in steady if at(i, label) is not None]
        if values:
            print(f"  {label:<44} {statistics.mean(values):8.1f}")
        else:
            print(f"  {label:<44} {'-':>8}")
    print()

    print("Spans of the candidate's path (mean cycles)")
    for label, start, end in SPANS:
        values = [at(i, end) - at(i, start) for i in steady
                  if at(i, end) is not None and at(i, start) is not None]
        text = f"{statistics.mean(values):8.1f}" if values else f"{'-':>8}"
        print(f"  {label:<66} {text}")
    print()

    print("Waits per candidate (mean cycles)")
    kinds = sorted({k for i in steady for k in waits[i]})
    for kind in kinds or ["none"]:
        values = [waits[i][kind] for i in steady]
        print(f"  {kind:<44} {statistics.mean(values):8.1f}")
    print()

    # Engine use over whole intervals, each engine from the first row beat of one steady candidate to that of the last
    count = len(steady) - 1
    print(f"Engine input per interval, over {count} intervals (mean cycles)")
    for engine, name, label in (("fwd", "forward", "forward row pass, first beat in"),
                                ("inv", "inverse", "inverse row pass, first beat in")):
        start = at(steady[0], label)
        end = at(steady[-1], label)
        use = engine_use(events, start, end)[engine]
        parts = ", ".join(f"{k} {use[k] / count:.1f}" for k in ("row", "column", "idle"))
        print(f"  {name:<8} {parts}   (cycles {start} to {end})")
    print()
    print_slack(events)
    # Ordering across candidates on each engine around one steady candidate
    print()
    print("Overlap with neighbours (cycles after the candidate's first input beat)")
    middle = steady[len(steady) // 2]
    base = at(middle, "first input beat")
    for index in (middle - 1, middle, middle + 1):
        rel = lambda label: (at(index, label) - base) if at(index, label) is not None else None
        print(f"  candidate {index - group[0] + 1}: input {rel('first input beat')}..{rel('last input beat')}, "
              f"fwd rows {rel('forward row pass, first beat in')}..{rel('forward row pass, last beat in')}, "
              f"fwd columns {rel('forward column pass, first beat in')}..{rel('forward column pass, last beat in')}, "
              f"inv rows {rel('inverse row pass, first beat in')}..{rel('inverse row pass, last beat in')}, "
              f"inv columns {rel('inverse column pass, first beat in')}..{rel('inverse column pass, last beat in')}, "
              f"SSE {rel('SSE, first residual read')}..{rel('SSE, last residual read')}, "
              f"md_ {rel('md_ result')}")


if __name__ == "__main__":
    main()
