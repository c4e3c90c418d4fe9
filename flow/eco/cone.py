"""Functional ECO cones."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BIT = re.compile(r"\\\S+\s|[^{},\s]+")

# Cells whose outputs end a cone: storage, clock gates, pads, macros
BOUNDARY = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp|sighold|IOPad)|^(?!sg13g2_)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "Z", "p2c"}


def fail(message):
    print(f"CONE FAIL: {message}")
    sys.exit(1)


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        header, body = text.split(";", 1)
        self.inputs = set()
        for names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            high, low, name = names
            name = clean(name)
            if high:
                self.inputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                self.inputs.add(name)
        self.cells = {}
        self.driver = {}
        self.macro_pins = defaultdict(list)
        for master, name, pins in CELL.findall(body):
            if master in {"module", "input", "output", "inout", "wire", "endmodule", "assign"}:
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = BIT.findall(net[1:-1] + " ")
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
                else:
                    connections[pin] = clean(net)
            if not connections and pins.strip():
                fail(f"{path}: cell {name} has no readable pin")
            name = clean(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if master.startswith("sg13g2_"):
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                else:
                    self.macro_pins[net].append((name, pin))
        if not self.cells:
            fail(f"{path}: no cell read")
        print(f"{path}: {len(self.cells)} cells, {len(self.inputs)} input bits")

    def registers(self):
        return {name: cells for name, cells in self.cells.items() if re.match(r"^sg13g2_s?df", cells[0])}

    def source(self, net):
        """Give the driving cell and pin of a net, or None for an input port."""
        if net in self.driver:
            return self.driver[net]
        if net in self.inputs:
            return None
        macros = self.macro_pins.get(net, [])
        if len(macros) != 1:
            fail(f"net {net} has no driver that can be told: {macros}")
        return macros[0]

    def signature(self, net, memo):
        """Hash a net's cone down to registers, pads, macros and ports, through buffers and inverter pairs."""
        if net in memo:
            return memo[net]
        found = self.source(net)
        if found is None:
            text = f"port:{net}"
        else:
            name, pin = found
            master, connections = self.cells[name]
            if BOUNDARY.match(master):
                text = f"boundary:{name}/{pin}"
            elif BUFFER.match(master):
                memo[net] = self.signature(connections["A"], memo)
                return memo[net]
            elif INVERTER.match(master):
                inner = self.signature(connections["A"], memo)
                memo[net] = inner[4:] if inner.startswith("not:") else "not:" + inner
                return memo[net]
            else:
                memo[net] = "loop"
                inputs = [f"{p}={self.signature(n, memo)}" for p, n in sorted(connections.items())
                          if p not in OUTPUT_PINS]
                text = f"{master}/{pin}(" + ",".join(inputs) + ")"
        memo[net] = hashlib.sha256(text.encode()).hexdigest()[:24]
        return memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--tcl", required=True, help="cone description for the layout ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers that the change patches")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)

    # Take the registers that the RTL change names. Synthesis restructures
    # logic far from the change, so comparing cones by structure finds
    # thousands of differences; the equivalence check of the final layout
    # against the new netlist proves that no other register changed.
    old_registers = old.registers()
    new_registers = new.registers()
    changed = sorted(name for name in new_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not changed:
        fail(f"no register of the new netlist matches {args.registers}")
    for name in changed:
        if name not in old_registers:
            fail(f"register {name} is not in the old netlist; a new register is no cone ECO")
    old_memo, new_memo = {}, {}
    same = [name for name in changed if old.signature(old_registers[name][1]["D"], old_memo)
            == new.signature(new_registers[name][1]["D"], new_memo)]
    print(f"registers patched: {len(changed)}, of which {len(same)} have the same cone by structure")

    # Collect the new cones down to their boundaries
    cells = {}
    order = []
    boundaries = set()

    def collect(net):
        found = new.source(net)
        if found is None:
            boundaries.add(("port", net, ""))
            return
        name, pin = found
        master, connections = new.cells[name]
        if BOUNDARY.match(master):
            boundaries.add(("pin", name, pin))
            return
        if name in cells:
            return
        cells[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                collect(input_net)
        order.append(name)

    for register in changed:
        collect(new_registers[register][1]["D"])
    print(f"cone cells: {len(cells)}, boundary pins: {len(boundaries)}")

    # Name every net of the cones: inside a cone it gets a new net, at a
    # boundary the layout's net on the same register, pad or macro pin
    def reference(net):
        found = new.source(net)
        if found is None:
            return f"port {{{net}}}"
        name, pin = found
        if name in cells:
            return f"net {{{args.prefix}net_{order.index(name)}_{pin}}}"
        return f"pin {{{name}}} {pin}"

    lines = ["# Generated by flow/eco/cone.py: cones of the changed registers, from the changed RTL's netlist"]
    lines.append("set eco_registers {")
    for register in changed:
        lines.append(f"  {{{{{register}}} {{{reference(new_registers[register][1]['D'])}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, name in enumerate(order):
        master, connections = cells[name]
        pins = " ".join(f"{{{pin} {{{reference(net)}}}}}" if pin not in OUTPUT_PINS
                        else f"{{{pin} {{net {{{args.prefix}net_{index}_{pin}}}}}}}"
                        for pin, net in sorted(connections.items()))
        lines.append(f"  {{{args.prefix}{index} {master} {{{pins}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    report = ["# Generated by flow/eco/cone.py", f"changed registers {len(changed)}",
              f"same cone by structure {len(same)}"]
    report += [f"register {name}" for name in changed]
    report += [f"cone cells {len(cells)}", f"boundary pins {len(boundaries)}"]
    report += [f"master {master} {count}" for master, count in sorted(masters.items())]
    report += [f"boundary {kind} {name} {pin}".rstrip() for kind, name, pin in sorted(boundaries)]
    open(args.report, "w").write("\n".join(report) + "\n")
    print(f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
