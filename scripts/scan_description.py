#!/usr/bin/env python3
"""Scan description for test generation, traced through the final netlist.

Each chain is followed from its scan_in port to its scan_out port through the netlist itself:
the scan_en gate at each end, buffers and inverters of the router's repair, the scan flops (data
from SI, out on QN) and the lockup latch. The order must equal the one the scan stage wrote.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLLx\d_ASAP7_75t_\w+$")
GATE = re.compile(r"^AND2x\d_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d\w*_ASAP7_75t_\w+$")
# Spare cells stand outside the chains with every input tied (Build chapter, Spare cells)
SPARE = re.compile(r"^spare_\d+_\d+_\w+$")


class InputError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports, and each instance's master and pin nets, of the one module in a flat netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise InputError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", pins):
            connections[pin] = plain(net)
        instances[plain(name)] = (master, connections)
    if not ports or not instances:
        raise InputError(f"{path}: no ports or instances")
    return ports, instances


class Netlist:
    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_of_net = {}
        self.enable = self.buffered("scan_en")

    def buffered(self, net):
        """A net and every net that buffers drive from it."""
        found = {net}
        todo = [net]
        while todo:
            for name, pin in self.loads.get(todo.pop(), []):
                master = self.master(name)
                if PASS.match(master) and not INVERTER.match(master) and pin == "A":
                    found.add(self.net(name, "Y"))
                    todo.append(self.net(name, "Y"))
        return found

    def is_enable_gate(self, name, pin):
        """An AND2 with scan_en on its other input: the gate at a chain's end."""
        if not GATE.match(self.master(name)) or pin not in ("A", "B"):
            return False
        return self.net(name, "B" if pin == "A" else "A") in self.enable

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def follow(self, net):
        """Scan loads reached from a net through buffers and inverters: (instance, pin, inversions)."""
        found = []
        todo = [(net, 0, 0)]
        while todo:
            net, inversions, depth = todo.pop()
            if depth > 16:
                raise InputError(f"net {net}: more than 16 buffers on a scan path")
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if PASS.match(master) and pin == "A":
                    todo.append((self.net(name, "Y"), inversions + bool(INVERTER.match(master)), depth + 1))
                elif (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D") \
                        or self.is_enable_gate(name, pin):
                    found.append((name, pin, inversions))
        return found

    def clock_port(self, name):
        """The clock port behind a clock pin, through the tree's buffers and the clock gates."""
        net = self.net(name, "CLK")
        path = []
        while net not in self.ports:
            if net in self.clock_of_net:
                break
            path.append(net)
            if net not in self.driver:
                raise InputError(f"{name}: clock net {net} has no driver")
            driver, pin = self.driver[net]
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net(driver, "CLK")
            elif PASS.match(master):
                net = self.net(driver, "A")
            else:
                raise InputError(f"{name}: clock passes {driver} ({master})")
        port = self.clock_of_net.get(net, net)
        for step in path:
            self.clock_of_net[step] = port
        return port

    def port_output(self, net):
        """The output port that a net reaches through buffers and inverters, and the inversions."""
        todo = [(net, 0)]
        while todo:
            net, inversions = todo.pop()
            if self.ports.get(net) == "output":
                return net, inversions
            for name, pin in self.loads.get(net, []):
                if PASS.match(self.master(name)) and pin == "A":
                    todo.append((self.net(name, "Y"), inversions + bool(INVERTER.match(self.master(name)))))
        return None, 0


def trace(netlist, chain):
    """Elements of one chain in shift order, each (kind, name, master, clock, inversions before it)."""
    port = f"scan_in[{chain}]"
    if netlist.ports.get(port) != "input":
        raise InputError(f"no input port {port}")
    start = netlist.follow(port)
    if len(start) != 1 or not GATE.match(netlist.master(start[0][0])):
        raise InputError(f"{port} reaches {start}, not one scan_en gate")
    gate, _, inversions = start[0]
    elements = [("port", port, "-", "-", 0), ("gate", gate, netlist.master(gate), "-", inversions)]
    net = netlist.net(gate, "Y")
    seen = set()
    while True:
        following = netlist.follow(net)
        if len(following) != 1:
            raise InputError(f"chain {chain}: after {elements[-1][1]}, {len(following)} scan loads {following[:4]}")
        name, pin, steps = following[0]
        if name in seen:
            raise InputError(f"chain {chain}: {name} twice")
        seen.add(name)
        inversions += steps
        master = netlist.master(name)
        if GATE.match(master):
            out, steps = netlist.port_output(netlist.net(name, "Y"))
            if out != f"scan_out[{chain}]":
                raise InputError(f"chain {chain}: {name} drives {out}")
            elements.append(("gate", name, master, "-", inversions))
            elements.append(("port", out, "-", "-", inversions + steps))
            return elements, out
        kind = "latch" if LATCH.match(master) else "flop"
        elements.append((kind, name, master, netlist.clock_port(name), inversions))
        if kind == "flop":
            net = netlist.net(name, "QN")
            inversions += 1
        else:
            net = netlist.net(name, "Q")


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit():
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        if words[2] in ("flop", "latch"):
            chains[int(words[0])].append(words[3])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist without fillers and taps")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
    parser.add_argument("--source", default="the final netlist", help="name of the netlist in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports, instances = read_netlist(args.netlist)
        netlist = Netlist(ports, instances)
        expected = read_chains(args.chains)
        chains = {}
        for chain in sorted(expected):
            elements, out = trace(netlist, chain)
            order = [name for kind, name, *_ in elements if kind in ("flop", "latch")]
            if order != expected[chain]:
                differs = next(i for i, pair in enumerate(zip(order + [None] * len(expected[chain]), expected[chain]))
                               if pair[0] != pair[1])
                raise InputError(f"chain {chain} differs from {args.chains} at element {differs}")
            chains[chain] = (elements, out)
        scan_flops = sum(1 for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and not SPARE.match(name))
        spares = sum(1 for name, (master, _) in instances.items()
                     if SPARE.match(name) and (SCAN_FLOP.match(master) or master.startswith("DFF")))
        on_chains = sum(1 for elements, _ in chains.values() for kind, *_ in elements if kind == "flop")
        if scan_flops != on_chains:
            raise InputError(f"{scan_flops} scan flops in the netlist, {on_chains} on the chains")
        gates = sorted(name for name, (master, _) in instances.items() if CLOCK_GATE.match(master))
        off = sorted(name for name, (master, _) in instances.items() if master.startswith("DFF") and not SPARE.match(name))
        free = [name for name in gates if netlist.net(name, "SE") not in netlist.enable]
        if free:
            raise InputError(f"clock gates whose test enable is not scan_en: {free[:4]}")
    except (InputError, OSError, KeyError) as error:
        sys.exit(f"scan description: {error}")

    lengths = [sum(1 for kind, *_ in elements if kind == "flop") for elements, _ in chains.values()]
    mean = sum(lengths) / len(lengths)
    with open(args.out, "w") as out:
        out.write(f"# Scan description of rdo_lane, generated by scripts/scan_description.py from {args.source}.\n")
        out.write("# Traced through the netlist from each scan_in port to its scan_out port.\n")
        out.write("#\n")
        out.write("# Shift: scan_en = 1 (active high), rst_n = 1, hresetn = 1, clk and hclk at 5 ns (200 MHz),\n")
        out.write("# rising edge. Capture: scan_en = 0. Every scan flop is an SDFH cell that takes SI while SE\n")
        out.write("# is high and drives only QN, so each flop inverts what it passes on. The lockup latch is a\n")
        out.write("# DLLx1 on hclk, open while hclk is low, and passes its data unchanged.\n")
        out.write("# Each chain's first element takes AND(scan_in, scan_en), and scan_out is AND(last QN, scan_en),\n")
        out.write("# so with scan_en low the chain sees 0 at its input and every scan_out is 0.\n")
        out.write(f"# Clock gates: {len(gates)} ICG cells, each with its test enable SE on scan_en's buffer tree,\n")
        out.write("# so every gated clock runs in shift.\n")
        out.write(f"# Off the chains: {len(off)} flops without a scan twin, {', '.join(off)}, and {spares} spare flops\n")
        out.write("# (spare_*) with every input tied low, SETN of the reset ones high.\n")
        out.write("#\n")
        out.write(f"# {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain "
                  f"(mean {mean:.1f}, {100 * (max(lengths) - mean) / mean:.2f}% above, "
                  f"{100 * (mean - min(lengths)) / mean:.2f}% below).\n")
        out.write("#\n")
        out.write("# chain scan_in scan_out flops latches clocks scan_out_inverted\n")
        for chain, (elements, port) in chains.items():
            clocks = []
            for kind, name, master, clock, _ in elements:
                if clock != "-" and clock not in clocks:
                    clocks.append(clock)
            latches = [name for kind, name, *_ in elements if kind == "latch"]
            out.write(f"chain {chain} scan_in[{chain}] {port} {lengths[chain]} {len(latches)} "
                      f"{','.join(clocks)} {elements[-1][4] % 2}\n")
        out.write("\n# chain position kind instance master clock inverted_from_scan_in\n")
        for chain, (elements, port) in chains.items():
            for position, (kind, name, master, clock, inversions) in enumerate(elements):
                out.write(f"{chain} {position} {kind} {name} {master} {clock} {inversions % 2}\n")
    print(f"scan description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len([1 for kind, *_ in elements if kind == 'latch']) for elements, _ in chains.values())} "
          f"lockup latches, {len(gates)} clock gates, order equal to {args.chains}")


if __name__ == "__main__":
    main()
