"""I/O supply currents of the output pads."""

import argparse
import csv
import re
import sys
from bisect import bisect_right
from pathlib import Path

OUTPUT_CELL = "sg13g2_IOPadOut16mA"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"IO SUPPLY FAIL: {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def one(self, kind, name=None, where=""):
        found = self.find(kind, name)
        if len(found) != 1:
            fail(f"{len(found)} {kind} {name or ''} groups in {where or self.kind}, not one")
        return found[0]


def read_liberty(path):
    """Parse a Liberty file into groups, simple and complex attributes."""
    if not Path(path).is_file():
        fail(f"missing Liberty {path}")
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([\w.\[\]]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}: cannot parse near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        close, kind, arguments, opening, key, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                fail(f"{path}: a closing brace too many")
        elif opening == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind:
            stack[-1].lists.setdefault(kind, []).append(arguments)
        else:
            stack[-1].attributes[key] = value.strip('"')
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root.one("library", where=path)


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


class Table:
    """A two-index table: index_1 is the input transition, index_2 the load."""

    def __init__(self, group, where):
        for key in ("index_1", "index_2", "values"):
            if len(group.lists.get(key, [])) != 1:
                fail(f"{where}: table without one {key}")
        self.rows = numbers(group.lists["index_1"][0])
        self.columns = numbers(group.lists["index_2"][0])
        values = numbers(group.lists["values"][0])
        if len(values) != len(self.rows) * len(self.columns):
            fail(f"{where}: {len(values)} values for a {len(self.rows)} x {len(self.columns)} table")
        self.values = [values[i * len(self.columns):(i + 1) * len(self.columns)] for i in range(len(self.rows))]
        self.where = where

    def at(self, row, column):
        for value, axis in ((row, self.rows), (column, self.columns)):
            if not axis[0] <= value <= axis[-1]:
                fail(f"{self.where}: {value} lies outside the table range {axis[0]} to {axis[-1]}")

        def bracket(axis, value):
            i = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return i, (value - axis[i]) / (axis[i + 1] - axis[i])

        i, u = bracket(self.rows, row)
        j, v = bracket(self.columns, column)
        corners = self.values
        return ((1 - u) * (1 - v) * corners[i][j] + (1 - u) * v * corners[i][j + 1]
                + u * (1 - v) * corners[i + 1][j] + u * v * corners[i + 1][j + 1])


class OutputPad:
    """Figures of the output pad cell at one corner."""

    def __init__(self, path, c2p_ns, load_pf):
        library = read_liberty(path)
        units = library.attributes
        if units.get("time_unit") != "1ns" or units.get("voltage_unit") != "1V":
            fail(f"{path}: time unit {units.get('time_unit')}, voltage unit {units.get('voltage_unit')}, not 1ns and 1V")
        if [unit.replace(" ", "").lower() for unit in library.lists.get("capacitive_load_unit", [])] != ["1,pf"]:
            fail(f"{path}: capacitive load unit is not 1 pF")
        supplies = {}
        for entry in library.lists.get("voltage_map", []):
            name, volts = [word.strip() for word in entry.split(",")]
            supplies[name] = float(volts)
        if "iovdd" not in supplies:
            fail(f"{path}: no voltage_map for iovdd")
        self.volts = supplies["iovdd"]
        self.slew_fraction = {}
        for edge in ("rise", "fall"):
            lower = float(units[f"slew_lower_threshold_pct_{edge}"])
            upper = float(units[f"slew_upper_threshold_pct_{edge}"])
            self.slew_fraction[edge] = (upper - lower) / 100.0

        cell = library.one("cell", OUTPUT_CELL, path)
        pad = cell.one("pin", "pad", f"{path} {OUTPUT_CELL}")
        if "drive_current" not in pad.attributes:
            fail(f"{path}: pin pad of {OUTPUT_CELL} has no drive_current")
        self.drive_ma = float(pad.attributes["drive_current"])
        timing = pad.one("timing", where=f"{path} {OUTPUT_CELL}/pad")
        self.transition_ns = {edge: Table(timing.one(f"{edge}_transition"), f"{path} {edge}_transition").at(c2p_ns, load_pf)
                              for edge in ("rise", "fall")}

        # Internal energy per edge drawn from iovdd, in pJ (pF times V squared)
        self.energy_pj = {"rise": 0.0, "fall": 0.0}
        self.has_internal = False
        for power in pad.find("internal_power"):
            if power.attributes.get("related_pg_pin") != "iovdd":
                continue
            self.has_internal = True
            for edge in ("rise", "fall"):
                self.energy_pj[edge] = Table(power.one(f"{edge}_power"), f"{path} {edge}_power").at(c2p_ns, load_pf)
        print(f"{Path(path).name}: iovdd {self.volts:g} V, drive {self.drive_ma:g} mA, "
              f"rise {self.transition_ns['rise']:.3f} ns, fall {self.transition_ns['fall']:.3f} ns, "
              f"internal {self.energy_pj['rise']:.3f} pJ rising and {self.energy_pj['fall']:.3f} pJ falling"
              + ("" if self.has_internal else " (no internal power in the Liberty)"))


def read_activity(path, ports):
    """Give the toggle rate of each port, in toggles per second."""
    if not Path(path).is_file():
        fail(f"missing activity file {path}, so the sign-off's activity step has not run")
    rates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The table ends where the loop that applies it to pins and ports begins
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    missing = [port for port in ports if port not in rates]
    if missing:
        fail(f"{path} has no toggle rate for {', '.join(missing)}")
    return {port: rates[port] for port in ports}


def read_pads(path):
    if not Path(path).is_file():
        fail(f"missing pad list {path}; make pad-list writes it")
    with open(path, newline="") as handle:
        pads = list(csv.DictReader(handle))
    for key in ("pad", "pin", "direction", "cell", "side", "bond_x_um", "bond_y_um", "instance"):
        if not pads or key not in pads[0]:
            fail(f"{path} has no column {key}")
    return pads


def ring_positions(pads):
    """Place each pad on the ring, anticlockwise from the north end of the west side."""
    xs = [float(pad["bond_x_um"]) for pad in pads]
    ys = [float(pad["bond_y_um"]) for pad in pads]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    width, height = east - west, north - south
    positions = {}
    for pad in pads:
        x, y = float(pad["bond_x_um"]), float(pad["bond_y_um"])
        side = pad["side"]
        if side == "west":
            position = north - y
        elif side == "south":
            position = height + x - west
        elif side == "east":
            position = height + width + y - south
        elif side == "north":
            position = 2 * height + width + east - x
        else:
            fail(f"pad {pad['pad']} has side {side}")
        positions[pad["pad"]] = position
    return positions, 2 * (width + height)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--typical", required=True, help="I/O Liberty of the typical corner, for the average")
parser.add_argument("--fast", required=True, help="I/O Liberty of the fast corner, for the peak")
parser.add_argument("--pads", required=True, help="pad list CSV")
parser.add_argument("--activity", required=True, help="the sign-off's activity file of the workload")
parser.add_argument("--load-pf", type=float, required=True)
parser.add_argument("--spi-clock-mhz", type=float, required=True)
parser.add_argument("--shift-clock-mhz", type=float, required=True)
parser.add_argument("--shift-toggle-fraction", type=float, required=True, help="share of shift clock edges at which an output toggles")
parser.add_argument("--c2p-typical-ns", type=float, required=True, help="transition at the pad cell's c2p pin, typical corner")
parser.add_argument("--c2p-fast-ns", type=float, required=True, help="transition at the pad cell's c2p pin, fast corner")
parser.add_argument("--out", help="RST table to write")
args = parser.parse_args()

typical = OutputPad(args.typical, args.c2p_typical_ns, args.load_pf)
fast = OutputPad(args.fast, args.c2p_fast_ns, args.load_pf)
pads = read_pads(args.pads)
positions, perimeter = ring_positions(pads)

# Pair the I/O supply pads by their instance number
pairs = {}
for pad in pads:
    match = re.fullmatch(r"u_pad_io(vdd|vss)_(\d+)", pad["instance"])
    if match:
        pairs.setdefault(int(match.group(2)), {})[match.group(1)] = pad
if not pairs or any(set(pair) != {"vdd", "vss"} for pair in pairs.values()):
    fail(f"the pad list does not hold whole IOVDD and IOVSS pairs: {sorted(pairs)}")

outputs = [pad for pad in pads if pad["direction"] == "output"]
if not outputs or any(pad["cell"] != OUTPUT_CELL for pad in outputs):
    fail(f"every output must be {OUTPUT_CELL}")
workload = read_activity(args.activity, [pad["pin"] for pad in outputs])


def ring_distance(a, b):
    gap = abs(a - b) % perimeter
    return min(gap, perimeter - gap)


# Feed each output from the pair nearest along the ring
pair_position = {number: (positions[pair["vdd"]["pad"]] + positions[pair["vss"]["pad"]]) / 2 for number, pair in pairs.items()}
fed = {number: [] for number in pairs}
for pad in outputs:
    nearest = min(pairs, key=lambda number: ring_distance(positions[pad["pad"]], pair_position[number]))
    fed[nearest].append(pad)
    print(f"output {pad['pin']} (pad {pad['pad']}): pair {nearest}, "
          f"{ring_distance(positions[pad['pad']], pair_position[nearest]):.0f} um along the ring, "
          f"workload {workload[pad['pin']]:.4g} toggles/s")


def average_ua(toggles_per_s):
    """IOVDD current of one output: its load's charge and its internal energy, half the toggles rising."""
    volts = typical.volts
    charge_pc = args.load_pf * volts + (typical.energy_pj["rise"] + typical.energy_pj["fall"]) / volts
    return toggles_per_s / 2 * charge_pc * 1e-12 * 1e6


def edge_ma(edge):
    """Current of one output over its edge at the fast corner, or its drive class if that is more."""
    swing_pc = args.load_pf * fast.volts * fast.slew_fraction[edge]
    return max(fast.drive_ma, swing_pc / fast.transition_ns[edge])


spi_toggles = args.spi_clock_mhz * 1e6
shift_toggles = args.shift_clock_mhz * 1e6 * args.shift_toggle_fraction
print(f"per output: {average_ua(1e6):.2f} uA per million toggles/s, peak {edge_ma('rise'):.2f} mA rising, {edge_ma('fall'):.2f} mA falling")

def bus_names(pins):
    """Join the bits of a bus into one name, as in scan_out[3:0]."""
    bits = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        bits.setdefault(base, []).append(bit)
    names = []
    for base, numbers in bits.items():
        if numbers == [None]:
            names.append(base)
        elif len(numbers) == 1:
            names.append(f"{base}[{numbers[0]}]")
        else:
            names.append(f"{base}[{max(numbers)}:{min(numbers)}]")
    return ", ".join(names) or "none"


rows = []
for number in sorted(pairs):
    pair = pairs[number]
    pins = [pad["pin"] for pad in fed[number]]
    functional = sum(average_ua(workload[pin]) for pin in pins)
    spi_bound = sum(average_ua(spi_toggles if pin == "spi_miso" else workload[pin]) for pin in pins)
    shift = sum(average_ua(shift_toggles) for pin in pins)
    rows.append([f"{pair['vdd']['pad']}, {pair['vss']['pad']}", pair["vdd"]["side"], bus_names(pins),
                 f"{functional:.2f}", f"{spi_bound:.1f}", f"{shift:.0f}",
                 f"{len(pins) * edge_ma('rise'):.1f}", f"{len(pins) * edge_ma('fall'):.1f}"])
    print(f"pair {number}: {rows[-1]}")

header = ["pads", "side", "outputs fed", "workload (uA)", "SPI bound (uA)", "shift (uA)", "peak IOVDD (mA)", "peak IOVSS (mA)"]
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
table = "\n".join(lines) + "\n"
print(table)
if args.out:
    Path(args.out).write_text(f".. Generated by scripts/io_supply.py (make io-supply); do not edit.\n\n{table}")
    print(f"wrote {args.out}")
print("IO SUPPLY DONE")
