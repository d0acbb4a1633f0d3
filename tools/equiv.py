#!/usr/bin/env python3
"""Equivalence of a netlist of the lane (or of one unit) with its RTL, by eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


def run_logged(command, log_path, cwd):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def drop_ports(source, target, top, ports):
    """Copy a netlist with output ports of its top module turned into plain wires."""
    header_open = re.compile(rf"^\s*module\s+\\?{re.escape(top)}\s*\(")
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)([\w\\$\[\]\.]+)\s*;\s*$")
    dropped_header = set()
    dropped_declaration = set()
    state = "before"
    header = []
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if state == "before" and header_open.match(line):
                state = "header"
            if state == "header":
                header.append(line)
                if ");" not in line:
                    continue
                text = "".join(header)
                start = text.index("(")
                end = text.rindex(");")
                names = [name.strip() for name in text[start + 1:end].split(",")]
                kept = []
                for name in names:
                    if name in ports:
                        dropped_header.add(name)
                    else:
                        kept.append(name)
                out.write(text[:start + 1] + ",\n    ".join(kept) + text[end:])
                state = "body"
                continue
            if state == "body":
                match = declaration.match(line)
                if match and match.group(3) in ports:
                    dropped_declaration.add(match.group(3))
                    line = f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n"
                elif re.match(r"^\s*endmodule\b", line):
                    state = "after"
            out.write(line)
    missing = set(ports) - (dropped_header & dropped_declaration)
    if state == "before":
        fail(f"{source}: no module {top}")
    if missing:
        fail(f"{source}: module {top} has no output port {' '.join(sorted(missing))}")


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--boxes", nargs="*", default=[], help="macro models, compared at their pins")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--box-libs", nargs="*", default=[], help="the macros' Liberty, for the hints")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--budget-s", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist, *args.sources, *args.boxes, *args.libs, *args.box_libs, *args.hints]:
        if not os.path.exists(path):
            fail(f"missing input {path}")

    # The checker refuses paths through links and inputs in its own folder, so it runs in the
    # real folder with every input one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    started = time.monotonic()

    # Reference
    box_names = [os.path.splitext(os.path.basename(model))[0] for model in args.boxes]
    command = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/ref.findings",
               "--threads", str(args.threads)]
    for lib in args.libs:
        command += ["--lib", os.path.realpath(lib)]
    for name in box_names:
        command += ["--blackbox", name]
    for port in args.remove_ports:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in [*args.sources, *args.boxes]]
    status = run_logged(command, os.path.join(work, "ref.log"), work)
    if status != 0 or not os.path.exists(os.path.join(inputs, "ref.v")):
        fail(f"the reference was not written (exit {status}, log {work}/ref.log)")

    # The reference's warnings (an index out of range, say) go ahead of the proof, since an
    # unknown of the RTL that the netlist resolved ends as a difference or as no answer
    findings_path = os.path.join(inputs, "ref.findings")
    if not os.path.exists(findings_path):
        fail(f"the reference wrote no findings ({findings_path})")
    with open(findings_path) as findings:
        for line in findings:
            if line.startswith("warning "):
                print(f"    reference {line.rstrip()}")

    boxes_file = "in/ref.v.boxes"
    if box_names and not os.path.exists(os.path.join(work, boxes_file)):
        fail(f"the reference has no box file {work}/{boxes_file}")

    # Netlist without the ports that the reference left out
    drop_ports(args.netlist, os.path.join(inputs, "netlist.v"), args.top, args.remove_ports)

    # Job
    golden = ["in/ref.v"]
    candidate = ["in/netlist.v"]
    if box_names and not args.box_libs:
        golden.append(boxes_file)
        candidate.append(boxes_file)
    constants = ", ".join(item.replace("=", ": ") for item in args.constants)
    job = [
        "input_paths:",
        f"  - {yaml_list(golden)}",
        f"  - {yaml_list(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(lib) for lib in [*args.libs, *args.box_libs])}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clocks)}",
    ]
    # With two asynchronous clocks the guard against pulses and races has to go, so glitches and
    # crossings stay unchecked here
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    if args.hints:
        job.append(f"hints: {yaml_list(os.path.realpath(hint) for hint in args.hints)}")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_s}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    # Proof: only exit 0 is a pass, and 2 (no answer) can hide a real fault
    prepared = time.monotonic()
    status = run_logged(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), work)
    finished = time.monotonic()
    with open(os.path.join(work, "run.log")) as log:
        lines = [line for line in log.read().splitlines() if "the search is at work" not in line]
    for line in lines[-25:]:
        print(f"    {line}")
    times = f"{prepared - started:.0f} s to prepare, {finished - prepared:.0f} s to prove"
    with open(os.path.join(work, "times.txt"), "w") as out:
        out.write(f"{args.top} {args.netlist}: exit {status}, {times}\n")
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "the checker could not run"}
    verdict = meaning.get(status, "unknown exit")
    if status != 0:
        fail(f"{args.top} {args.netlist}: {verdict} (exit {status}), {times}, log {work}/run.log")
    print(f"equiv: PASS: {args.top} {args.netlist}: {verdict}, {times}")


if __name__ == "__main__":
    main()
