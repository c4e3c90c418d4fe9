#!/usr/bin/env python3
# Reset sources of the registers that drive the track-table SRAMs

import argparse
import re
import sys
from collections import defaultdict


# Liberty: pin directions, registers, latches and clock gates of each cell
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]!\'*+&|^-]+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty(path, cells):
    tokens = liberty_tokens(open(path).read())
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            record_attribute(stack, name, value)
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                stack.append(open_group(stack, name, args, cells))
                position += 1
            elif position < count and tokens[position] == ";":
                position += 1
            continue
        position += 1


def open_group(stack, kind, args, cells):
    group = {"kind": kind, "args": args}
    if kind == "cell":
        cell = {"pins": {}, "async": set(), "sequential": None, "clock_pins": set(), "gate": False}
        cells[args[0]] = cell
        group["cell"] = cell
    else:
        cell = next((item["cell"] for item in reversed(stack) if "cell" in item), None)
        group["cell"] = cell
        if cell is not None and kind in ("pin", "bus") and len(stack) and stack[-1]["kind"] == "cell":
            group["pin"] = args[0]
        if cell is not None and kind in ("ff", "latch", "statetable"):
            cell["sequential"] = kind
    return group


def record_attribute(stack, name, value):
    if not stack:
        return
    group = stack[-1]
    cell = group.get("cell")
    if cell is None:
        return
    if name == "direction" and "pin" in group:
        cell["pins"][group["pin"]] = value
    elif name == "clock" and value == "true" and "pin" in group:
        cell["clock_pins"].add(group["pin"])
    elif name in ("clear", "preset") and group["kind"] in ("ff", "latch"):
        cell["async"].update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
    elif name == "clocked_on" and group["kind"] == "ff":
        cell["clock_pins"].update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
    elif name == "clock_gating_integrated_cell":
        cell["gate"] = True


# Verilog netlist: one flat module of cell instances and assignments
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in NETLIST_TOKEN.findall(text)]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.peek() != "module":
            self.position += 1
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            else:
                self.instance()

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take()
        vector = self.bit_range()
        while True:
            name = self.take()
            self.ranges[name] = vector
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        vector = self.ranges.get(token)
        if vector is None:
            return [token]
        high, low = vector
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ValueError(f"netlist: assignment of {len(right)} bits to {len(left)} bits")
        self.assigns += list(zip(left, right))

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            raise ValueError(f"netlist: parameters on cell {cell} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# Driver and reader maps of every net bit
def connect(netlist, cells):
    drivers = {}
    unknown = sorted({cell for cell, pins in netlist.instances.values() if cell not in cells and pins})
    if unknown:
        raise ValueError("cells without a Liberty view: " + ", ".join(unknown))
    for name, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            continue
        for pin, bits in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise ValueError(f"{name}: pin {pin} of {cell} is not in its Liberty view")
            if direction == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    for port, kind in netlist.ports.items():
        if kind == "input":
            vector = netlist.ranges[port]
            if vector is None:
                drivers[port] = ("<port>", port)
            else:
                high, low = vector
                for bit in range(min(high, low), max(high, low) + 1):
                    drivers[f"{port}[{bit}]"] = ("<port>", f"{port}[{bit}]")
    aliases = dict(netlist.assigns)
    return drivers, aliases


class Tracer:
    def __init__(self, netlist, cells, drivers, aliases, static_ports):
        self.netlist = netlist
        self.cells = cells
        self.drivers = drivers
        self.aliases = aliases
        self.static_ports = static_ports

    def driver(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        if bit.startswith("<const"):
            return ("<const>", bit)
        return self.drivers.get(bit, ("<undriven>", bit))

    def sources(self, bits):
        """Sequential cells, macros, ports and constants behind the bits, through combinational cells."""
        found = defaultdict(set)
        stack = list(bits)
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            name, pin = self.driver(bit)
            if name in ("<const>", "<undriven>"):
                found[name].add(pin)
                continue
            if name == "<port>":
                port = pin.split("[")[0]
                found["<static port>" if port in self.static_ports else "<port>"].add(pin)
                continue
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell["gate"]:
                found["<clock gate>"].add(name)
                continue
            if cell["sequential"]:
                found["<sequential>"].add(name)
                continue
            if not cell_name.startswith("sg13g2_"):
                found["<macro>"].add(name)
                continue
            for input_pin, input_bits in pins.items():
                if cell["pins"].get(input_pin) == "input":
                    stack.extend(input_bits)
        return found

    def clock_sources(self, bits):
        """Ports that clock the bits, through buffers, multiplexers and clock gates."""
        ports = set()
        stack = list(bits)
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            name, pin = self.driver(bit)
            if name == "<port>":
                ports.add(pin.split("[")[0])
                continue
            if name.startswith("<"):
                continue
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell["sequential"] == "ff":
                ports.add(f"<register {name}>")
                continue
            for input_pin, input_bits in pins.items():
                if cell["pins"].get(input_pin) != "input":
                    continue
                if cell["gate"] and input_pin not in cell["clock_pins"]:
                    continue
                stack.extend(input_bits)
        return ports


def main():
    parser = argparse.ArgumentParser(description="Check that the registers driving the track-table SRAMs "
                                                 "clear only from a reset asserted at a clock edge")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", required=True, help="instance names of the SRAMs to check")
    parser.add_argument("--clock", required=True, help="the core clock port")
    parser.add_argument("--static", nargs="*", default=[], help="ports held still in functional use")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        print(f"reading {path}", flush=True)
        parse_liberty(path, cells)
    print(f"{len(cells)} cells in the Liberty views")
    print(f"reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    drivers, aliases = connect(netlist, cells)
    tracer = Tracer(netlist, cells, drivers, aliases, set(args.static))
    print(f"{len(netlist.instances)} instances, {len(drivers)} driven net bits")

    problems = []
    registers = {}
    for macro in args.macro:
        if macro not in netlist.instances:
            problems.append(f"{macro}: not in the netlist")
            continue
        cell_name, pins = netlist.instances[macro]
        cell = cells[cell_name]
        data_bits = []
        for pin, bits in pins.items():
            if cell["pins"].get(pin) == "input" and pin not in cell["clock_pins"] and pin != "A_CLK":
                data_bits += bits
        found = tracer.sources(data_bits)
        print(f"{macro}: {len(data_bits)} input bits from {len(found['<sequential>'])} registers, "
              f"{len(found['<macro>'])} macros, {len(found['<port>'])} ports, "
              f"{len(found['<static port>'])} static ports, {len(found['<const>'])} constants")
        for kind in ("<port>", "<undriven>", "<clock gate>"):
            for item in sorted(found[kind]):
                problems.append(f"{macro}: input driven from {kind[1:-1]} {item}")
        for item in sorted(found["<macro>"]):
            macro_cell = netlist.instances[item][0]
            if not macro_cell.startswith("RM_IHPSG13_"):
                problems.append(f"{macro}: input driven from macro {item} ({macro_cell}), whose resets are not known here")
        for register in found["<sequential>"]:
            registers.setdefault(register, set()).add(macro)

    # Each register's clear and preset, back to their own sources
    reset_roots = {}
    for register in sorted(registers):
        cell_name, pins = netlist.instances[register]
        cell = cells[cell_name]
        if cell["sequential"] != "ff":
            problems.append(f"{register}: {cell_name} is a latch")
            continue
        clock_ports = tracer.clock_sources(pins.get(next(iter(cell["clock_pins"])), []))
        if clock_ports != {args.clock}:
            problems.append(f"{register}: clocked from {', '.join(sorted(clock_ports)) or 'nothing'}, not {args.clock}")
        for pin in sorted(cell["async"]):
            found = tracer.sources(pins.get(pin, []))
            for kind in ("<port>", "<undriven>", "<clock gate>", "<macro>"):
                for item in sorted(found[kind]):
                    problems.append(f"{register}: {pin} from {kind[1:-1]} {item}")
            for root in found["<sequential>"]:
                reset_roots.setdefault(root, set()).add(register)

    # A reset register must itself clear from nothing but constants and static ports
    for root in sorted(reset_roots):
        cell_name, pins = netlist.instances[root]
        cell = cells[cell_name]
        clock_ports = tracer.clock_sources(pins.get(next(iter(cell["clock_pins"])), []))
        status = "clocked from " + ", ".join(sorted(clock_ports))
        if clock_ports != {args.clock}:
            problems.append(f"reset register {root}: {status}, not {args.clock}")
        for pin in sorted(cell["async"]):
            found = tracer.sources(pins.get(pin, []))
            for kind in ("<port>", "<undriven>", "<clock gate>", "<macro>", "<sequential>"):
                for item in sorted(found[kind]):
                    problems.append(f"reset register {root}: {pin} clears it asynchronously from {kind[1:-1]} {item}")
        print(f"reset register {root} ({cell_name}, {status}) clears {len(reset_roots[root])} of these registers")

    print(f"{len(registers)} registers drive the {len(args.macro)} SRAMs")
    for problem in problems[:40]:
        print("  " + problem)
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    if problems or not registers:
        print(f"SRAM RESET CHECK FAIL: {len(problems)} problems")
        return 1
    print("SRAM RESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
