#!/usr/bin/env python3
"""The hand-off GDS and netlists against the files that sign-off's DRC and LVS read."""

import argparse
import hashlib
import os
import re
import sys
import tomllib

# Cells that views.tcl leaves out of the simulation netlist
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GDS_HEADER = b"\x00\x06\x00\x02"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class Unreadable(Exception):
    pass


def plain(name):
    """A name without the escapes of DEF or Verilog, which differ between the two writers"""
    return name.replace("\\", "")


def signoff_files(config):
    files = {}
    with open(config, "rb") as file:
        data = tomllib.load(file)
    includes = data.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        with open(path, "rb") as file:
            files |= tomllib.load(file).get("files", {})
    files |= data.get("files", {})
    # With files.odb sign-off takes the database, not the DEF, and this check cannot open one
    if "odb" in files:
        raise Unreadable(f"{config}: files.odb is set, so LVS reads a database that this check cannot open")
    return {key: os.path.expandvars(value) for key, value in files.items()}


# GDS

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_byte_difference(path_a, path_b):
    offset = 0
    with open(path_a, "rb") as a, open(path_b, "rb") as b:
        while True:
            block_a, block_b = a.read(1 << 20), b.read(1 << 20)
            if block_a != block_b:
                for index, (x, y) in enumerate(zip(block_a, block_b)):
                    if x != y:
                        return offset + index
                return offset + min(len(block_a), len(block_b))
            if not block_a:
                return None
            offset += len(block_a)


def check_gds(handoff, reference):
    for path in (handoff, reference):
        with open(path, "rb") as file:
            if file.read(4) != GDS_HEADER:
                raise Unreadable(f"{path} is no GDS: it does not begin with a HEADER record")
    ours, theirs = sha256(handoff), sha256(reference)
    text = f"{handoff} sha256 {ours}, files.gds {reference} sha256 {theirs}"
    if ours != theirs:
        text += f", {os.path.getsize(handoff)} against {os.path.getsize(reference)} bytes, " \
                f"first different byte at {first_byte_difference(handoff, reference)}"
    return text, ours == theirs


# DEF components, pins and nets

def read_def(path):
    design = None
    cells, pins, ports, supplies = {}, {}, {}, set()
    wildcards = []
    section = None
    words = None  # the statement being read, until it is complete
    start = 0
    complete = True
    ended = False

    def connect(key, net, number):
        if pins.setdefault(key, net) != net:
            raise Unreadable(f"{path}:{number}: pin {key[0]}/{key[1]} is on nets {pins[key]} and {net}")

    def finish():
        if section == "COMPONENTS":
            if len(words) < 3:
                raise Unreadable(f"{path}:{start}: cannot parse the component")
            if cells.setdefault(plain(words[1]), words[2]) != words[2]:
                raise Unreadable(f"{path}:{start}: component {words[1]} appears twice")
        elif section == "PINS":
            fields = {words[index]: words[index + 1] for index in range(len(words) - 1) if words[index] in
                      ("NET", "DIRECTION", "USE")}
            if "NET" not in fields:
                raise Unreadable(f"{path}:{start}: pin {words[1]} has no net")
            ports[plain(words[1])] = (fields.get("DIRECTION", "INPUT"), plain(fields["NET"]), fields.get("USE", "SIGNAL"))
        else:
            net = plain(words[1])
            if section == "SPECIALNETS":
                supplies.add(net)
            groups = " ".join(words[2:]).split("(")[1:]
            for group in groups:
                fields = group.split(")")[0].split()
                if len(fields) < 2:
                    raise Unreadable(f"{path}:{start}: cannot parse the connections of net {words[1]}")
                if fields[0] == "PIN":
                    continue
                if fields[0] == "*":
                    wildcards.append((plain(fields[1]), net, start))
                else:
                    connect((plain(fields[0]), plain(fields[1])), net, start)

    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            if section is None:
                head = line.split(None, 2)
                if head[:1] == ["DESIGN"] and len(head) > 1:
                    design = head[1]
                elif head[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                    section = head[0]
                elif head[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if words:
                    finish()
                words, start, complete = stripped.split(), number, False
            elif stripped.startswith("END " + section):
                if words:
                    finish()
                section, words, complete = None, None, True
                continue
            elif complete:
                continue
            else:
                words += stripped.split()
            # Nets end their connections at the first option, pins and components at the semicolon
            if section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        del words[index:]
                        complete = True
                        break
            elif words[-1] == ";" or section == "COMPONENTS":
                complete = True

    if not ended or section is not None:
        raise Unreadable(f"{path} ends before END DESIGN")
    if not cells:
        raise Unreadable(f"{path} has no components")

    # A supply wildcard such as ( * VDD ) is taken to reach every component, as every ASAP7 cell and
    # macro has VDD and VSS. A master without the pin then shows up as a difference, not as a pass.
    for pin, net, number in wildcards:
        for instance in cells:
            connect((instance, pin), net, number)
    return design, cells, pins, ports, supplies


def def_views(path):
    """What LVS compares against, in full and as the simulation netlist leaves it"""
    design, cells, pins, ports, supplies = read_def(path)
    full = {("module",): design}
    full |= {("cell", name): master for name, master in cells.items()}
    full |= {("pin", instance, pin): net for (instance, pin), net in pins.items()}
    full |= {("port", name): (direction, net) for name, (direction, net, use) in ports.items()}

    logic = {name for name, master in cells.items() if not PHYSICAL.match(master)}
    sim = {("module",): design}
    sim |= {("cell", name): cells[name] for name in logic}
    sim |= {("pin", instance, pin): net for (instance, pin), net in pins.items() if instance in logic and net not in supplies}
    sim |= {("port", name): (direction, net) for name, (direction, net, use) in ports.items()
            if use not in ("POWER", "GROUND") and net not in supplies}
    return full, sim


# Verilog as the layout tool writes it, a flat module of instances with named connections

class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as file:
            self.text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", lambda match: re.sub(r"[^\n]", " ", match.group()),
                               file.read(), flags=re.S)
        self.tokens = TOKEN.findall(self.text)
        self.position = 0
        self.ranges = {}

    def fail(self, what):
        offset, line = 0, 1
        for index, match in enumerate(TOKEN.finditer(self.text)):
            if index == self.position:
                offset = match.start()
                break
        line += self.text.count("\n", 0, offset)
        found = self.tokens[self.position] if self.position < len(self.tokens) else "the end of the file"
        raise Unreadable(f"{self.path}:{line}: cannot parse: {what}, found '{found}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or expected is not None and token != expected:
            self.fail(f"expected '{expected}'" if expected else "unexpected end")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"\\|[A-Za-z_]", token):
            self.position -= 1
            self.fail("expected a name")
        return plain(token[1:] if token.startswith("\\") else token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a number")
        return int(token)

    def bits(self):
        """The nets of one connection, most significant first"""
        token = self.peek()
        if token == "{":
            self.take()
            nets = self.bits()
            while self.peek() == ",":
                self.take()
                nets += self.bits()
            self.take("}")
            return nets
        constant = re.match(r"(\d+)'[sS]?([bB])([01]+)$", token or "")
        if constant:
            self.take()
            return [f"1'b{bit}" for bit in constant.group(3).rjust(int(constant.group(1)), "0")]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, kind, ports):
        high = low = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
        while True:
            name = self.name()
            if high is not None:
                self.ranges[name] = (high, low)
            if kind in DIRECTIONS:
                ports[name] = DIRECTIONS[kind]
            if self.take() == ";":
                return
            self.position -= 1
            self.take(",")

    def read(self):
        self.take("module")
        module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")

        view = {("module",): module}
        ports = {}
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(keyword, ports)
                continue
            if keyword in (None, "assign", "module", "parameter", "localparam", "supply0", "supply1", "tri"):
                self.fail("a statement that this check does not compare")
            cell = self.name()
            if self.peek() == "#":
                self.fail("a parameterised instance")
            instance = self.name()
            if view.setdefault(("cell", instance), cell) != cell:
                self.fail(f"instance {instance} twice")
            self.take("(")
            while self.peek() == ".":
                self.take()
                pin = self.name()
                self.take("(")
                nets = [] if self.peek() == ")" else self.bits()
                self.take(")")
                # A bus pin's range is taken as [N-1:0], as the kit's macros declare them
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for bit, net in zip(names, nets):
                    if view.setdefault(("pin", instance, bit), net) != net:
                        self.fail(f"pin {instance}/{bit} connected twice")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
        if self.peek() is not None:
            self.fail(f"a second module after {module}, and a flat netlist was expected")

        for name, direction in ports.items():
            for net in self.bits_of(name):
                view[("port", net)] = (direction, net)
        return view

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Comparison

def digest(view):
    lines = sorted(" ".join(key + (value if isinstance(value, tuple) else (value,))) for key, value in view.items())
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def describe(key, ours, theirs):
    def show(value):
        return "direction {} net {}".format(*value) if isinstance(value, tuple) else value

    kind = {"module": "module", "cell": "instance", "pin": "pin", "port": "port"}[key[0]]
    what = f"{kind} {'/'.join(key[1:])}" if len(key) > 1 else kind
    if ours is None:
        return f"{what} ({'net ' if kind == 'pin' else ''}{show(theirs)}) is missing from the hand-off netlist"
    if theirs is None:
        return f"{what} ({'net ' if kind == 'pin' else ''}{show(ours)}) is only in the hand-off netlist"
    if kind == "pin":
        return f"{what} is on net {ours} in the hand-off netlist and on net {theirs} in files.def"
    return f"{what} is {show(ours)} in the hand-off netlist and {show(theirs)} in files.def"


def check_netlist(path, view, reference, def_path):
    ours = VerilogReader(path).read()
    different = sorted((ours.keys() ^ reference.keys()) | {key for key in ours.keys() & reference.keys()
                                                          if ours[key] != reference[key]})
    counts = {kind: sum(key[0] == kind for key in ours) for kind in ("cell", "pin", "port")}
    if different:
        first = different[0]
        count = f"{len(different)} difference{'' if len(different) == 1 else 's'}"
        return (f"{path}: {count} from files.def {def_path} ({view}), first: "
                f"{describe(first, ours.get(first), reference.get(first))}"), False
    return (f"{path}: {counts['cell']} instances, {counts['pin']} pins, {counts['port']} ports, sha256 {digest(ours)}, "
            f"files.def {def_path} ({view}) sha256 {digest(reference)}"), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", help="sign-off's configuration, whose [files] give the GDS and DEF")
    parser.add_argument("--gds", help="in place of the configuration's files.gds")
    parser.add_argument("--def", dest="def_path", help="in place of the configuration's files.def")
    args = parser.parse_args()

    failed = 0

    def line(item, text, ok):
        nonlocal failed
        print(f"{item:<13} {text} {'PASS' if ok else 'FAIL'}")
        failed += not ok

    files = {}
    problem = None
    try:
        files = signoff_files(args.config) if args.config else {}
    except (OSError, tomllib.TOMLDecodeError, Unreadable) as error:
        problem = f"cannot tell what sign-off reads: {error}"
    gds = args.gds or files.get("gds")
    def_path = args.def_path or files.get("def")

    try:
        if problem or not gds:
            raise Unreadable(problem or "no files.gds in the configuration and no --gds")
        line("gds", *check_gds(os.path.join(args.handoff, f"{args.top}.gds"), gds))
    except (OSError, Unreadable) as error:
        line("gds", f"cannot compare: {error}", False)

    views = (None, None)
    if not problem and not def_path:
        problem = "no files.def in the configuration and no --def"
    if not problem:
        try:
            views = def_views(def_path)
        except (OSError, Unreadable) as error:
            problem = f"cannot read files.def: {error}"

    netlists = ((f"{args.top}.v", "netlist", "in full"),
                (f"{args.top}.sim.v", "netlist sim", "without taps, fillers, decaps and supplies"))
    for (name, item, view), reference in zip(netlists, views):
        path = os.path.join(args.handoff, name)
        try:
            if reference is None:
                raise Unreadable(problem)
            line(item, *check_netlist(path, view, reference, def_path))
        except (OSError, Unreadable) as error:
            line(item, f"cannot compare: {error}", False)

    if failed:
        print(f"handoff: {failed} of 3 files differ from what sign-off's DRC and LVS read, or could not be compared FAIL")
        sys.exit(1)
    print("handoff: 3 of 3 files match what sign-off's DRC and LVS read PASS")


if __name__ == "__main__":
    main()
