"""Scan description from the final netlists."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 4
LANE = "trk_lane"
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}

# Cells that a chain may pass through: master, input pin, output pin, inverts
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
LOCKUP_LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")


def fail(message):
    print(f"SCAN DESCRIPTION FAIL: {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def scan_flop_masters(scan_tcl):
    """Give the scan twins that the flow's swap puts in place of the plain flops."""
    match = re.search(r"set scan_twins \{([^}]*)\}", read(scan_tcl))
    if not match:
        fail(f"no scan_twins list in {scan_tcl}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"unparsed scan_twins list in {scan_tcl}")
    return set(words[1::2])


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.loads = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def port_bits(self, name, direction):
        return [bit for bit in self.bits(name) if self.directions.get(name) == direction]


def tokenize(path, text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path} line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, path, modules):
        self.path = path
        self.tokens = tokenize(path, read(path))
        self.position = 0
        self.modules = modules

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            fail(f"{self.path}: expected {expected!r} at token {self.position}, found {value!r}")
        self.position += 1
        return kind, value

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            fail(f"{self.path}: expected an index at token {self.position}, found {value!r}")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Give the bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.take()[1] == ",":
                bits += self.expression(module)
            return bits
        if kind == "number":
            width = int(value.split("'")[0] or 1) if "'" in value else 1
            return [("'const", None)] * width
        if kind != "name":
            fail(f"{self.path}: unexpected {value!r} in a connection of {module.name}")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [(value, index) for index in range(first, last + step, step)]
        self.take("]")
        return [(value, first)]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.skip_to(";")
        assigns = []
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DECLARATIONS:
                self.take()
                bounds = self.range()
                while True:
                    name = self.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    fail(f"{self.path}: assign of unequal widths in {module.name}")
                assigns += zip(target, source)
            elif kind == "name":
                master = self.take()[1]
                if self.peek()[1] == "#":
                    fail(f"{self.path}: parameters on an instance of {master} are not read")
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.take()[1] != ".":
                        fail(f"{self.path}: connection by position on {name}")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                fail(f"{self.path}: unexpected {value!r} in {module.name}")
        return module, assigns

    def parse(self):
        parsed = []
        while self.position < len(self.tokens):
            parsed.append(self.module())
        return parsed


def link(module, assigns, modules):
    """Expand every connection to single bits and list the pins on each net."""
    alias = {}

    def root(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for target, source in assigns:
        if root(target) != root(source):
            alias[root(target)] = root(source)

    for name, (master, pins) in module.instances.items():
        definition = modules.get(master)
        connections = {}
        for pin, bits in pins.items():
            if definition and pin in definition.ranges:
                keys = definition.bits(pin)
            elif len(bits) == 1:
                keys = [(pin, None)]
            else:
                keys = [(pin, index) for index in range(len(bits) - 1, -1, -1)]
            if bits and len(keys) != len(bits):
                fail(f"{name} ({master}): {len(bits)} bits on pin {pin} of {len(keys)}")
            for key, bit in zip(keys, bits):
                bit = root(bit)
                connections[key] = bit
                module.loads.setdefault(bit, []).append((name, key))
        module.instances[name] = (master, connections)
    module.root = root


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Tracer:
    def __init__(self, module, flop_masters, end):
        self.module = module
        self.flop_masters = flop_masters
        self.end = end

    def next_element(self, net):
        """Follow a net through buffers and inverters to the one chain element it feeds."""
        found = []
        inverted = {net: False}
        queue = [net]
        while queue:
            current = queue.pop()
            end = self.end(current)
            if end:
                found.append(("end", end, None, inverted[current]))
            for name, (pin, index) in self.module.loads.get(current, []):
                master, connections = self.module.instances[name]
                if master in self.flop_masters and pin == "SCD":
                    found.append(("flop", name, connections.get(("Q", None)), inverted[current]))
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    found.append(("latch", name, connections.get(("Q", None)), inverted[current]))
                elif master == LANE and pin == "scan_in":
                    found.append(("lane", name, index, inverted[current]))
                else:
                    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                        if pattern.match(master) and pin == input_pin:
                            output = connections.get((output_pin, None))
                            if output is not None and output not in inverted:
                                inverted[output] = inverted[current] ^ inverts
                                queue.append(output)
        if not found:
            fail(f"{self.module.name}: the chain stops at net {bit_name(net)}")
        if len(found) > 1:
            fail(f"{self.module.name}: the chain forks at net {bit_name(net)} into "
                 + ", ".join(f"{kind} {name}" for kind, name, _, _ in found))
        return found[0]


def lane_segments(lane, flop_masters):
    """Trace each scan segment of the lane from its scan_in port to its scan_out port."""
    ends = {lane.root(bit): bit[1] for bit in lane.port_bits("scan_out", "output")}
    tracer = Tracer(lane, flop_masters, lambda net: ("scan_out", ends[net]) if net in ends else None)
    segments = {}
    for _, k in sorted(lane.port_bits("scan_in", "input")):
        net = lane.root(("scan_in", k))
        elements = []
        inverted = False
        while True:
            kind, name, following, inverts = tracer.next_element(net)
            inverted ^= inverts
            if kind == "end":
                if name[1] != k:
                    fail(f"lane segment {k} ends at scan_out[{name[1]}]")
                break
            if kind == "lane":
                fail(f"lane segment {k} reaches a lane instance {name}")
            if following is None:
                fail(f"lane segment {k}: {name} has no Q net")
            elements.append((kind, name))
            if len(elements) > len(lane.instances):
                fail(f"lane segment {k} loops")
            net = following
        segments[k] = (elements, inverted)
        print(f"lane segment {k}: {sum(kind == 'flop' for kind, _ in elements)} flops")
    if sorted(segments) != list(range(CHAINS)):
        fail(f"the lane has scan segments {sorted(segments)}, not 0 to {CHAINS - 1}")
    return segments


def pad_of(module, port_bit, pad_pin):
    """Give the pad cell on a port and the net on its core-side pin."""
    for name, (pin, _) in module.loads.get(module.root(port_bit), []):
        master, connections = module.instances[name]
        if pin == "pad" and (pad_pin, None) in connections:
            return name, connections[(pad_pin, None)]
    fail(f"no pad with a {pad_pin} pin on port {bit_name(port_bit)}")


def chip_chains(top, flop_masters, segments):
    out_pads = {}
    for bit in top.port_bits("scan_out", "output"):
        name, net = pad_of(top, bit, "c2p")
        out_pads[net] = (bit[1], name)
    tracer = Tracer(top, flop_masters, lambda net: out_pads.get(net))
    chains = {}
    for _, k in sorted(top.port_bits("scan_in", "input")):
        in_pad, net = pad_of(top, ("scan_in", k), "p2c")
        elements = []
        lanes = []
        top_flops = 0
        inverted = False
        while True:
            kind, name, following, inverts = tracer.next_element(net)
            inverted ^= inverts
            if kind == "end":
                out_index, out_pad = name
                if out_index != k:
                    fail(f"chain {k} ends at scan_out[{out_index}]")
                break
            if kind == "lane":
                if following != k:
                    fail(f"chain {k} enters {name} at scan_in[{following}]")
                lane_elements, lane_inverted = segments[k]
                elements += [(element, f"{name}/{instance}") for element, instance in lane_elements]
                inverted ^= lane_inverted
                lanes.append(name)
                net = top.instances[name][1].get(("scan_out", k))
                if net is None:
                    fail(f"scan_out[{k}] of {name} is open")
                continue
            if following is None:
                fail(f"chain {k}: {name} has no Q net")
            elements.append((kind, name))
            top_flops += kind == "flop"
            if len(elements) > len(top.instances) * 2:
                fail(f"chain {k} loops")
            net = following
        chains[k] = dict(in_pad=in_pad, out_pad=out_pad, elements=elements, lanes=lanes,
                         top_flops=top_flops, inverted=inverted)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the chip has scan chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def flow_counts(path, pattern):
    counts = {}
    for match in re.finditer(pattern, read(path)):
        counts[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if sorted(counts) != list(range(CHAINS)):
        fail(f"{path} reports chains {sorted(counts)}, not 0 to {CHAINS - 1}")
    return counts


def floorplan_counts(path):
    """Give the lane segments and chain lengths of the floorplan's scan table."""
    rows = {}
    for line in read(path).splitlines():
        match = re.match(r"(lane segments|chains)\s{2,}(.+?)\s{2,}", line)
        if match:
            rows[match.group(1)] = [int(value.replace(",", ""))
                                    for value in re.findall(r"\d[\d,]*", match.group(2))]
    if set(rows) != {"lane segments", "chains"}:
        fail(f"no rows 'lane segments' and 'chains' in the scan table of {path}")
    return rows["lane segments"], set(rows["chains"])


def shift_protocol(path):
    text = read(path)
    clock = re.search(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text)
    if not clock:
        fail(f"no scan clock in {path}")
    cases = re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text)
    if sorted(name for _, name in cases) != ["scan_en", "scan_mode"]:
        fail(f"{path} holds {[name for _, name in cases]}, not scan_en and scan_mode")
    return clock.group(1), float(clock.group(2)), clock.group(3), [(name, value) for value, name in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final chip netlist")
    parser.add_argument("--lane", required=True, help="final lane netlist")
    parser.add_argument("--top-log", required=True, help="log of the chip's scan stitching")
    parser.add_argument("--lane-log", required=True, help="log of the lane's scan stitching")
    parser.add_argument("--floorplan", required=True, help="document with the scan table")
    parser.add_argument("--scan-tcl", required=True, help="the flow's scan swap")
    parser.add_argument("--shift-sdc", required=True, help="shift mode constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both netlists
    flop_masters = scan_flop_masters(args.scan_tcl)
    modules = {}
    parsed = []
    for path in (args.lane, args.top):
        print(f"reading {path}")
        for module, assigns in Parser(path, modules).parse():
            modules[module.name] = module
            parsed.append((module, assigns))
    if set(modules) != {LANE, "elbe_trk"}:
        fail(f"the netlists hold modules {sorted(modules)}, not {LANE} and elbe_trk")
    for module, assigns in parsed:
        link(module, assigns, modules)
    lane, top = modules[LANE], modules["elbe_trk"]

    # Trace the lane's segments, then the chip's chains through them
    segments = lane_segments(lane, flop_masters)
    chains = chip_chains(top, flop_masters, segments)

    # Hold the chains to the flow's stitching and the floorplan
    lane_log = flow_counts(args.lane_log, r"scan segment (\d+): (\d+) flops")
    top_log = flow_counts(args.top_log, r"scan chain (\d+): (\d+) lane segments and (\d+) top flops")
    planned_segments, planned_chains = floorplan_counts(args.floorplan)
    errors = []
    on_chains = set()
    for k, chain in sorted(chains.items()):
        flops = [name for kind, name in chain["elements"] if kind == "flop"]
        on_chains.update(flops)
        top_flops = chain["top_flops"]
        segment = sum(kind == "flop" for kind, _ in segments[k][0])
        chain["length"] = len(flops)
        print(f"scan chain {k}: {chain['in_pad']} to {chain['out_pad']}, {len(flops)} flops "
              f"({len(chain['lanes'])} lane segments of {segment} and {top_flops} top flops)")
        if (segment,) != lane_log[k]:
            errors.append(f"lane segment {k} has {segment} flops, the lane's stitching reported {lane_log[k][0]}")
        if (len(chain["lanes"]), top_flops) != top_log[k]:
            errors.append(f"chain {k} has {len(chain['lanes'])} lane segments and {top_flops} top flops, "
                          f"the chip's stitching reported {top_log[k][0]} and {top_log[k][1]}")
        if segment != planned_segments[k]:
            errors.append(f"lane segment {k} has {segment} flops, the floorplan plans {planned_segments[k]}")
        if len(flops) not in planned_chains:
            errors.append(f"chain {k} has {len(flops)} flops, the floorplan plans {sorted(planned_chains)}")
        if len(flops) != len(set(flops)):
            errors.append(f"chain {k} passes a flop twice")
    lane_flops = sum(master in flop_masters for master, _ in lane.instances.values())
    top_flops = sum(master in flop_masters for master, _ in top.instances.values())
    lanes = sum(master == LANE for master, _ in top.instances.values())
    total = top_flops + lanes * lane_flops
    print(f"scan flops in the netlists: {top_flops} in the top, {lane_flops} in each of {lanes} lanes, {total} in all")
    if len(on_chains) != total:
        errors.append(f"the chains hold {len(on_chains)} of the {total} scan flops")
    for error in errors:
        print(f"SCAN DESCRIPTION FAIL: {error}")
    if errors:
        sys.exit(1)

    # Write the description
    clock, period, clock_port, holds = shift_protocol(args.shift_sdc)
    lines = [
        "# Scan description of elbe_trk",
        "# Generated by scripts/scan_description.py from the final netlists of the chip",
        f"# ({Path(args.top).name}) and the lane ({Path(args.lane).name}). Do not edit.",
        "#",
        "# Hold the pins below, then shift every chain on the rising edge of the shift",
        "# clock. Flops are listed in shift order: the first takes scan_in at the first",
        "# edge and the last drives scan_out, so a bit reaches scan_out after as many",
        "# edges as the chain has flops. scan_mode = 1 holds every reset inactive and",
        "# puts the sample and SPI registers on the clk pad, so rst_n is held high and",
        "# the other clock pins are held still.",
        "",
        "design elbe_trk",
        f"shift_clock {clock_port} {period:g} ns ({1000 / period:g} MHz, {clock})",
    ]
    lines += [f"hold {name} {value}" for name, value in holds]
    lines += ["hold rst_n 1", "hold samp_clk 0", "hold spi_sclk 0", f"chains {len(chains)}", ""]
    for k, chain in sorted(chains.items()):
        latches = sum(kind == "latch" for kind, _ in chain["elements"])
        lines += [
            f"chain {k}",
            f"scan_in scan_in[{k}] {chain['in_pad']}",
            f"scan_out scan_out[{k}] {chain['out_pad']}",
            f"length {chain['length']}",
            f"lanes {' '.join(chain['lanes'])}",
            f"top_flops {chain['top_flops']}",
            f"lockup_latches {latches}",
            f"inverted {'yes' if chain['inverted'] else 'no'}",
        ]
        position = 0
        for kind, name in chain["elements"]:
            if kind == "flop":
                position += 1
                lines.append(f"{position} {name}")
            else:
                lines.append(f"latch {name}")
        lines += [f"end chain {k}", ""]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"wrote {out}: {len(chains)} chains, {len(on_chains)} flops")


if __name__ == "__main__":
    main()
