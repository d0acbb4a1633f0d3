#!/usr/bin/env python3
"""Read data of every SRAM macro reaches a datapath flop through buffers and inverters only."""

import argparse
import collections
import gzip
import re
import sys

MINIMUM_MACROS = 36


class InputError(Exception):
    pass


# Liberty

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
KEPT = {"direction", "function", "next_state", "bus_type", "bit_from", "bit_to"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.flop = False
        self.next_state = ""

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_output(self):
        """The output of a buffer or an inverter, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.flop or self.buses or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return outputs[0] if function in (inputs[0], "!" + inputs[0], inputs[0] + "'") else None

    def data_pin(self):
        return "D" if self.flop and self.directions.get("D") == "input" and "D" in self.next_state else None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    types = {}
    stack = []
    cell = None
    in_comment = False
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                line, in_comment = strip_comments(line, in_comment)
            opens, closes = line.count("{"), line.count("}")
            if opens:
                match = GROUP.match(line)
                if not match or opens != 1:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:60]}'")
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append([kind, name, {}])
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "ff_bank") and cell is not None:
                    cell.flop = True
                line = line[match.end():]
            if ":" in line and stack and stack[-1][0] in ("pin", "bus", "ff", "ff_bank", "type"):
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in KEPT:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
            for _ in range(closes):
                if not stack:
                    raise InputError(f"{path}:{number}: unbalanced '}}'")
                kind, name, attributes = stack.pop()
                if kind == "type":
                    types[name] = attributes
                elif cell is not None and len(stack) == 2 and kind == "pin":
                    cell.directions[name] = attributes.get("direction", "")
                    if "function" in attributes:
                        cell.functions[name] = attributes["function"]
                elif cell is not None and len(stack) == 2 and kind == "bus":
                    bus_type = types.get(attributes.get("bus_type", ""))
                    if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                        raise InputError(f"{path}: bus {name} of {cell.name} has no known bus_type")
                    cell.buses[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
                    cell.directions[name] = attributes.get("direction", "")
                elif cell is not None and len(stack) == 2 and kind in ("ff", "ff_bank"):
                    cell.next_state = attributes.get("next_state", "")
                elif kind == "cell" and len(stack) == 1:
                    cell = None
    if stack or in_comment:
        raise InputError(f"{path}: ends inside a group or comment")


def strip_comments(line, in_comment):
    out = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return "".join(out), True
            position, in_comment = end + 2, False
        else:
            start = line.find("/*", position)
            if start < 0:
                out.append(line[position:])
                break
            out.append(line[position:start])
            position, in_comment = start + 2, True
    return "".join(out), in_comment


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[.(){}\[\]:,=;#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.vectors = {}
        self.instances = []
        self.aliases = {}


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    modules = 0
    position = 0

    def statement_end(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise InputError(f"{path}: statement '{' '.join(tokens[start:start + 4])}' has no ';'")
        return end

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            position += 1
            continue
        end = statement_end(position)
        statement = tokens[position:end]
        position = end + 1
        if word == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module, a flat netlist is expected")
        elif word in DECLARATIONS:
            declare(netlist, statement[1:], path)
        elif word == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise InputError(f"{path}: cannot parse '{' '.join(statement)}'")
            netlist.aliases[net_name(statement[1])] = net_name(statement[3])
        else:
            netlist.instances.append(parse_instance(statement, path))
    if modules != 1:
        raise InputError(f"{path}: no module")
    return netlist


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def declare(netlist, words, path):
    if words and words[0] in ("reg", "wire", "logic"):
        words = words[1:]
    width = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise InputError(f"{path}: cannot parse the range in '{' '.join(words[:6])}'")
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    for name in words[::2]:
        if width:
            netlist.vectors[net_name(name)] = width
    if any(separator != "," for separator in words[1::2]):
        raise InputError(f"{path}: cannot parse the declaration '{' '.join(words[:6])}'")


def parse_instance(words, path):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise InputError(f"{path}: cannot parse '{' '.join(words[:6])}'")
    master, name = words[0], net_name(words[1])
    connections = {}
    position = 3
    while position < len(words) - 1:
        if words[position] != "." or words[position + 2] != "(":
            raise InputError(f"{path}: cannot parse a connection of {name}: '{' '.join(words[position:position + 4])}'")
        pin = words[position + 1]
        depth, end = 1, position + 3
        while depth:
            if end >= len(words) - 1:
                raise InputError(f"{path}: unbalanced connection of {name}.{pin}")
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        connections[pin] = words[position + 3:end - 1]
        position = end
        if words[position] == ",":
            position += 1
        elif position != len(words) - 1:
            raise InputError(f"{path}: cannot parse after {name}.{pin}: '{words[position]}'")
    return master, name, connections


def expand(netlist, words, where):
    """Bits of a connection, most significant first; None for a constant bit."""
    bits = []
    position = 0
    if words and words[0] == "{":
        if words[-1] != "}":
            raise InputError(f"{where}: cannot parse '{' '.join(words[:6])}'")
        words = words[1:-1]
    while position < len(words):
        word = words[position]
        if re.fullmatch(r"\d+'[sS]?[bB][01xXzZ_]+", word):
            bits += [None] * int(word.split("'")[0])
            position += 1
        elif word.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", word):
            name = net_name(word)
            if position + 1 < len(words) and words[position + 1] == "[":
                if position + 3 < len(words) and words[position + 3] == "]":
                    bits.append(f"{name}[{int(words[position + 2])}]")
                    position += 4
                elif position + 5 < len(words) and words[position + 3] == ":" and words[position + 5] == "]":
                    bits += range_bits(name, int(words[position + 2]), int(words[position + 4]))
                    position += 6
                else:
                    raise InputError(f"{where}: cannot parse '{' '.join(words[position:position + 6])}'")
            elif name in netlist.vectors:
                bits += range_bits(name, *netlist.vectors[name])
                position += 1
            else:
                bits.append(name)
                position += 1
        else:
            raise InputError(f"{where}: cannot parse '{' '.join(words[position:position + 6])}'")
        if position < len(words):
            if words[position] != ",":
                raise InputError(f"{where}: cannot parse '{' '.join(words[position:position + 6])}'")
            position += 1
    return bits


def resolve(aliases, net):
    for _ in range(len(aliases) + 1):
        if net not in aliases:
            return net
        net = aliases[net]
    raise InputError(f"assignments loop at {net}")


def range_bits(name, first, last):
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# Paths from the read-data pins

def is_functional(flop, wrapper, collar, capture, bist):
    # The capture flops sit in the collar beside its BIST flops, so they are named by register
    if flop.startswith(wrapper + collar + capture + "["):
        return True
    return f".{collar}" not in "." + flop and not flop.startswith(bist)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the flat final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the SRAM macros")
    parser.add_argument("--bist", default="u_mbist.", help="instance prefix of the BIST controller")
    parser.add_argument("--collar", default="u_collar.", help="instance name of a macro's collar")
    parser.add_argument("--capture", default="rdata", help="the collar's capture register")
    parser.add_argument("--minimum", type=int, default=MINIMUM_MACROS)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        netlist = parse_netlist(args.netlist)
    except (InputError, OSError, UnicodeDecodeError, ValueError, EOFError) as error:
        print(f"input        {error}  FAIL")
        return 1

    unknown = sorted({master for master, _, _ in netlist.instances if master not in cells})
    missing = [master for master in args.macros if master not in cells or not cells[master].outputs()]
    if unknown or missing:
        if unknown:
            print(f"input        {len(unknown)} masters without Liberty: {' '.join(unknown[:5])}  FAIL")
        if missing:
            print(f"input        no read-data outputs for the macros {' '.join(missing)}  FAIL")
        return 1

    # Every pin on every net, by bit
    pins_on = collections.defaultdict(list)
    pin_nets = []
    try:
        for index, (master, name, connections) in enumerate(netlist.instances):
            cell = cells[master]
            nets = {}
            for pin, words in connections.items():
                if pin not in cell.directions:
                    raise InputError(f"{args.netlist}: {master} has no pin {pin} ({name})")
                bits = expand(netlist, words, f"{args.netlist}: {name}.{pin}")
                if pin in cell.buses:
                    first, last = cell.buses[pin]
                    names = [f"{pin}[{bit}]" for bit in range(first, last + (-1 if first >= last else 1),
                                                               -1 if first >= last else 1)]
                else:
                    names = [pin]
                if bits and len(bits) != len(names):
                    raise InputError(f"{args.netlist}: {name}.{pin} has {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = resolve(netlist.aliases, net)
                    nets[pin_bit] = net
                    pins_on[net].append((index, pin_bit, pin))
            pin_nets.append(nets)
    except (InputError, ValueError) as error:
        print(f"input        {error}  FAIL")
        return 1

    macros = [(index, name) for index, (master, name, _) in enumerate(netlist.instances) if master in args.macros]
    failures = []
    checked = 0
    own_capture = 0
    deepest = 0
    for index, name in macros:
        master = netlist.instances[index][0]
        wrapper = name.rsplit(".", 1)[0] + "." if "." in name else ""
        for output in cells[master].outputs():
            first, last = cells[master].buses.get(output, (None, None))
            bits = [output] if first is None else [f"{output}[{bit}]" for bit in
                                                   range(min(first, last), max(first, last) + 1)]
            for bit in bits:
                checked += 1
                net = pin_nets[index].get(bit)
                if net is None:
                    failures.append(f"{name} {bit}: not connected")
                    continue
                reached, stops, error = follow(net, (index, bit), netlist, cells, pins_on, pin_nets)
                if error:
                    failures.append(f"{name} {bit}: {error}")
                    continue
                functional = [(flop, depth) for flop, depth in reached
                              if is_functional(flop, wrapper, args.collar, args.capture, args.bist)]
                if not functional:
                    seen = sorted(set(stops) | {f"{flop} (not datapath)" for flop, _ in reached})
                    failures.append(f"{name} {bit}: no datapath flop through buffers and inverters only"
                                    f" (the path stops at {', '.join(seen[:4]) or 'nothing'})")
                    continue
                deepest = max(deepest, min(depth for _, depth in functional))
                capture = f"{wrapper}{args.collar}{args.capture}{bit[len(output):]}"
                if any(flop == capture or flop.startswith(capture + "$") for flop, _ in functional):
                    own_capture += 1

    count_ok = len(macros) >= args.minimum
    print(f"macros       {len(macros)} of {', '.join(args.macros)} (at least {args.minimum})"
          f"  {'PASS' if count_ok else 'FAIL'}")
    for failure in failures[:40]:
        print(f"read data    {failure}  FAIL")
    if len(failures) > 40:
        print(f"read data    {len(failures) - 40} more failing pins not listed  FAIL")
    passed = checked - len(failures)
    bits_ok = not failures and checked > 0
    print(f"read data    {passed} of {checked} pins reach a datapath flop through buffers and inverters only"
          f" ({own_capture} into the capture flop of the same bit in their own collar, at most {deepest}"
          f" buffers or inverters on the way)  {'PASS' if bits_ok else 'FAIL'}")
    return 0 if count_ok and bits_ok else 1


def follow(start, driver, netlist, cells, pins_on, pin_nets):
    """Flops whose data pin the net reaches through buffers and inverters, with the number passed,
    the other cells that the path stops at, and an error."""
    reached, stops = [], []
    queue = collections.deque([(start, driver, 0)])
    visited = {start}
    while queue:
        net, driver, depth = queue.popleft()
        for index, pin_bit, pin in pins_on[net]:
            if (index, pin_bit) == driver:
                continue
            master, name, _ = netlist.instances[index]
            cell = cells[master]
            direction = cell.directions.get(pin)
            if direction != "input":
                return reached, stops, f"net {net} has a second driver {name}.{pin_bit} ({master})"
            output = cell.buffer_output()
            if output:
                next_net = pin_nets[index].get(output)
                if next_net is not None and next_net not in visited:
                    visited.add(next_net)
                    queue.append((next_net, (index, output), depth + 1))
            elif cell.data_pin() == pin:
                reached.append((name, depth))
            else:
                stops.append(f"{name}.{pin} ({master})")
    return reached, stops, None


if __name__ == "__main__":
    sys.exit(main())
