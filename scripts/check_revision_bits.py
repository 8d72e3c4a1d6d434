#!/usr/bin/env python3
# Revision bits of a netlist

import argparse
import re
import sys
from collections import deque

KEY = "check_revision_bits"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def plain_name(name):
    """Netlist, DEF and escaped forms of a name compare alike."""
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0
        self.buses = {}
        self.ports = set()
        self.instances = {}
        self.aliases = {}
        self.text = text
        self.parse()

    # Read tokens

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends in the middle of a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        self.index += 1
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"expected '{expected}' at line {line}, found '{token[1]}'")
        return token

    def fail(self, message):
        token = self.tokens[min(self.index, len(self.tokens) - 1)]
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{message} at line {line}")

    # Parse the one module

    def parse(self):
        modules = 0
        while self.index < len(self.tokens):
            self.take("module")
            modules += 1
            self.take()
            if self.peek()[1] == "(":
                self.skip_group("(", ")")
            self.take(";")
            self.parse_body()
        if modules != 1:
            raise NetlistError(f"expected one flat module, found {modules}")

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return
            if kind == "name" and value in DECLARATIONS:
                self.parse_declaration()
            elif kind == "name" and value == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail(f"unexpected '{value}'")

    def parse_declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            bits = self.parse_range()
        while True:
            name = plain_name(self.take()[1])
            if bits is not None:
                self.buses[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports.update(self.expand_name(name))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def expand_name(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse_expression(self, stop):
        """Bits of an expression, most significant first; constants are None."""
        bits = []
        while self.peek()[1] not in stop:
            kind, value, _ = self.take()
            if value == "{":
                while True:
                    bits.extend(self.parse_expression({",", "}"}))
                    if self.take()[1] == "}":
                        break
            elif kind == "constant":
                width = value.split("'")[0] if "'" in value else ""
                bits.extend([None] * (int(width) if width else 1))
            elif kind in ("name", "escaped"):
                name = plain_name(value)
                if kind == "name" and self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    low = high
                    if self.peek()[1] == ":":
                        self.take(":")
                        low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.extend(self.expand_name(name))
            else:
                self.fail(f"unexpected '{value}' in an expression")
        return bits

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression({"="})
            self.take("=")
            right = self.parse_expression({",", ";"})
            if len(left) != len(right):
                self.fail("an assign with sides of different widths")
            for target, source in zip(left, right):
                if target is None:
                    self.fail("an assign to a constant")
                self.aliases[target] = source
            if self.take()[1] == ";":
                return

    def parse_instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = plain_name(self.take()[1])
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.parse_expression({")"})
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    # Connectivity

    def root(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def build_loads(self, library):
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if library.direction(master, pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.loads.setdefault(self.root(bit), []).append((name, pin_name))

    def net_ports(self, net):
        return sorted(port for port in self.ports if self.root(port) == net)


class Library:
    def __init__(self, files):
        self.pins = {}
        self.sequential = set()
        for path in files:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
        pin_line = re.compile(r'^\s*(pg_pin|pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
        direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
        state_line = re.compile(r'^\s*(?:ff|latch|ff_bank|latch_bank)\s*\(')
        with open(path) as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell = match.group(1)
                    self.pins.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_line.match(line)
                if match:
                    pin = None if match.group(1) == "pg_pin" else match.group(2)
                    continue
                match = direction_line.match(line)
                if match and pin is not None:
                    self.pins[cell][pin] = match.group(1)
                    continue
                if state_line.match(line):
                    self.sequential.add(cell)

    def known(self, master):
        return master in self.pins

    def direction(self, master, pin):
        return self.pins.get(master, {}).get(pin)

    def outputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "output"]


def output_net(netlist, master, pins, library):
    """The one net on a cell's output, or None where the pin is open."""
    outputs = library.outputs(master)
    if len(outputs) != 1:
        raise NetlistError(f"{master} has {len(outputs)} outputs in the Liberty files")
    bits = pins.get(outputs[0], [])
    if len(bits) > 1:
        raise NetlistError(f"{master} output {outputs[0]} has {len(bits)} bits")
    if not bits or bits[0] is None:
        return None
    return netlist.root(bits[0])


def trace_to_register(netlist, library, loads, register, depth_limit):
    """Follow the loads through logic to the D pin of the named register."""
    pattern = re.compile(re.escape(register) + r"(\$|$)")
    queue = deque((name, pin, 1) for name, pin in loads)
    visited = set()
    while queue:
        name, pin, depth = queue.popleft()
        master, pins = netlist.instances[name]
        if master in library.sequential:
            if pattern.match(name) and pin == "D":
                return name, depth
            continue
        if name in visited or depth >= depth_limit:
            continue
        visited.add(name)
        for output in library.outputs(master):
            for bit in pins.get(output, []):
                if bit is not None:
                    for load in netlist.loads.get(netlist.root(bit), []):
                        queue.append((load[0], load[1], depth + 1))
    return None, None


def check_bit(netlist, library, args, bit):
    """Lines about one bit, and whether it passed."""
    cells = {}
    problems = []
    for level, master, pattern in ((1, "sg13g2_tiehi", args.high_name), (0, "sg13g2_tielo", args.low_name)):
        name = pattern.format(bit=bit)
        if name not in netlist.instances:
            problems.append(f"{name} is missing")
            continue
        found, pins = netlist.instances[name]
        if found != master:
            problems.append(f"{name} is a {found}, not a {master}")
            continue
        net = output_net(netlist, found, pins, library)
        loads = netlist.loads.get(net, []) if net is not None else []
        ports = netlist.net_ports(net) if net is not None else []
        cells[level] = (name, net, loads, ports)
    if problems:
        return [f"bit {bit}: " + "; ".join(problems)], False

    driving = [level for level, (_, _, loads, ports) in cells.items() if loads or ports]
    lines = []
    for level in (1, 0):
        name, net, loads, ports = cells[level]
        if level in driving:
            load_names = ", ".join(f"{load}/{pin} ({netlist.instances[load][0]})" for load, pin in loads)
            lines.append(f"  {name} drives {net}, {len(loads)} load(s): {load_names or 'none'}"
                         + (f", ports {', '.join(ports)}" if ports else ""))
        else:
            lines.append(f"  {name} is open" + (f" (net {net}, no load)" if net is not None else ""))

    expected = (args.value >> bit) & 1
    expected_cell = "tie-high" if expected else "tie-low"
    if not driving:
        return [f"bit {bit}: neither tie cell has a load, so the bit was folded to a constant"] + lines, False
    if len(driving) == 2:
        return [f"bit {bit}: both tie cells have loads"] + lines, False

    level = driving[0]
    name, net, loads, ports = cells[level]
    found_cell = "tie-high" if level else "tie-low"
    if ports:
        problems.append(f"{net} reaches port(s) {', '.join(ports)}")
    logic_loads = [(load, pin) for load, pin in loads
                   if not netlist.instances[load][0].startswith(("sg13g2_tie", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap"))]
    if not logic_loads:
        problems.append(f"{net} has no load on a logic cell")
    else:
        register, depth = trace_to_register(netlist, library, logic_loads, args.register.format(bit=bit), args.depth)
        if register is None:
            problems.append(f"{net} does not reach the D pin of {args.register.format(bit=bit)} within {args.depth} cells")
        else:
            lines.append(f"  {net} reaches {register}/D through {depth - 1} cell(s)")
    if level != expected:
        problems.append(f"the bit is on the {found_cell} cell, expected the {expected_cell} cell")
    if problems:
        return [f"bit {bit}: " + "; ".join(problems)] + lines, False
    return [f"bit {bit}: {found_cell} drives {net}, {len(loads)} load(s), reads {level}"] + lines, True


def main():
    parser = argparse.ArgumentParser(description="Check the metal-programmable revision bits of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--bits", type=int, default=4)
    parser.add_argument("--high-name", default="u_access_port.gen_revision_bit[{bit}].u_bit.u_tie_high")
    parser.add_argument("--low-name", default="u_access_port.gen_revision_bit[{bit}].u_bit.u_tie_low")
    parser.add_argument("--register", default="u_access_port.held_rdata[{bit}]")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--key", default="check_revision_bits")
    args = parser.parse_args()
    global KEY
    KEY = args.key

    print(f"revision bits: reading {args.netlist}")
    try:
        library = Library(args.liberty)
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        for name, (master, _) in netlist.instances.items():
            if not library.known(master):
                raise NetlistError(f"cell {master} of {name} is in no Liberty file")
        netlist.build_loads(library)
    except (OSError, NetlistError, ValueError) as error:
        print(f"FAIL {KEY} could not run: {error}")
        return 1
    print(f"revision bits: {len(netlist.instances)} instances, expected value 0x{args.value:x}")

    failed = 0
    for bit in range(args.bits):
        lines, passed = check_bit(netlist, library, args, bit)
        print(("PASS " if passed else "FAIL ") + f"{KEY} {lines[0]}")
        for line in lines[1:]:
            print(line)
        failed += not passed

    if failed:
        print(f"FAIL {KEY} {failed} of {args.bits} bits wrong in {args.netlist}")
        return 1
    print(f"PASS {KEY} {args.bits} bits read 0x{args.value:x} from tie cells in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
