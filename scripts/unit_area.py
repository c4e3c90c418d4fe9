"""Cells and area per unit."""

import argparse
import csv
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<mark>[().,;{}\[\]:#=])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ANONYMOUS = re.compile(r"^_\d+_$")

# Cells that the flow inserts, by the names that flow/ and the router give them
KIND_NAMES = [
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("scan_en delay cells (ECO)", re.compile(r"^scan_en_hold\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|max_cap|max_length|load_slew|split|wire)\d+$")),
    ("logic remapped by repair", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan buffers", re.compile(r"^(scan_out_buffer_\d+|scan_en_port\d*)$")),
]
KIND_ORDER = [kind for kind, _ in KIND_NAMES] + ["tie cells"]
PHYSICAL_ORDER = ["fill cells", "antenna diodes"]


def fail(message):
    print(f"UNIT AREA FAIL: {message}")
    sys.exit(1)


# Liberty cells, their areas and the directions of their pins
def read_liberty(path, cells):
    if not Path(path).is_file():
        fail(f"missing Liberty {path}")
    cell = None
    pin = None
    count = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"area": None, "pins": {}, "library": Path(path).name}
            count += 1
            continue
        if cell is None:
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match and cells[cell]["area"] is None:
            cells[cell]["area"] = float(match.group(1))
            continue
        match = re.match(r'\s*(pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if match:
            pin = None if match.group(1) == "pg_pin" else match.group(2)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
        if match and pin is not None:
            cells[cell]["pins"].setdefault(pin, match.group(1))
    if count == 0:
        fail(f"no cell in {path}")
    print(f"read {count} cells from {path}")


# Cell sizes from a LEF, for the pad ring cells that the kit's Liberty lacks
def read_lef_sizes(path):
    if not Path(path).is_file():
        fail(f"missing LEF {path}")
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if match and macro is not None:
            sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


# Instances of a flat netlist with their pin connections
def read_netlist(path):
    if not Path(path).is_file():
        fail(f"missing netlist {path}")
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is not None:
            tokens.append(match.group(kind))
    if position != len(text):
        fail(f"{path}: cannot read {text[position:position + 40]!r}")

    def net_list(index):
        nets = []
        token = tokens[index]
        if token == "{":
            index += 1
            while tokens[index] != "}":
                more, index = net_list(index)
                nets.extend(more)
                if tokens[index] == ",":
                    index += 1
            return nets, index + 1
        if token == ")":
            return nets, index
        name = token.lstrip("\\")
        index += 1
        if tokens[index] == "[":
            if tokens[index + 2] == "]":
                name = f"{name}[{tokens[index + 1]}]"
                index += 3
            elif tokens[index + 2] == ":" and tokens[index + 4] == "]":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = 1 if high >= low else -1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low - step, -step))
                return nets, index + 5
            else:
                fail(f"{path}: cannot read the select after {name}")
        if "'" not in name:
            nets.append(name)
        return nets, index

    try:
        instances, modules, ends = read_statements(path, tokens, net_list)
    except IndexError:
        fail(f"{path} ends inside a statement")
    if modules != 1 or ends != 1:
        fail(f"{path} holds {modules} module headers and {ends} endmodule, and a flat netlist has one of each")
    return instances


def read_statements(path, tokens, net_list):
    instances = []
    modules = 0
    ends = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            ends += 1
            index += 1
            continue
        if token in DECLARATIONS:
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if not re.match(r"^[A-Za-z_]", token) or tokens[index + 2] != "(":
            fail(f"{path}: cannot read the statement at {' '.join(tokens[index:index + 6])}")
        master = token
        name = tokens[index + 1].lstrip("\\")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] != "." or tokens[index + 2] != "(":
                fail(f"{path}: cannot read the connections of {name}")
            pin = tokens[index + 1]
            nets, index = net_list(index + 3)
            if tokens[index] != ")":
                fail(f"{path}: cannot read pin {pin} of {name}")
            pins[pin] = nets
            index += 1
            if tokens[index] == ",":
                index += 1
        if tokens[index + 1] != ";":
            fail(f"{path}: no semicolon after {name}")
        index += 2
        instances.append((name, master, pins))
    return instances, modules, ends


# Count the instance statements line by line, apart from the parser above
def count_instance_lines(path):
    count = 0
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("module", "endmodule"):
            count += 1
    return count


def pin_direction(cell, pin):
    pins = cell["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r"\[\d+\]$", "", pin))


# Row of each instance: a unit, a kind of inserted cell, a physical cell or a macro
def classify(instances, cells, level, macro_names):
    rows = {}
    anonymous = []
    for name, master, _ in instances:
        cell = cells.get(master)
        if cell is None:
            fail(f"{level}: no area for {master} (instance {name})")
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            rows[name] = ("physical", "fill cells")
        elif master == "sg13g2_antennanp":
            rows[name] = ("physical", "antenna diodes")
        elif master in ("sg13g2_tielo", "sg13g2_tiehi"):
            rows[name] = ("kind", "tie cells")
        elif not cell["standard"]:
            rows[name] = ("macro", macro_names.get(master, master))
        elif ANONYMOUS.match(name):
            anonymous.append(name)
        elif "." in name:
            rows[name] = ("unit", name.split(".")[0])
        else:
            for kind, pattern in KIND_NAMES:
                if pattern.match(name):
                    rows[name] = ("kind", kind)
                    break
            else:
                fail(f"{level}: instance {name} ({master}) has no unit in its name and matches no kind of inserted cell")
    return rows, anonymous


# Give each unnamed synthesized cell the unit that most of its loads belong
# to, or else the unit of most of its drivers. Inserted buffers are looked
# through, so that a routed cell lands where its synthesized twin does.
def assign_by_connection(instances, cells, rows, anonymous, level):
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, master, pins in instances:
        cell = cells[master]
        for pin, nets in pins.items():
            direction = pin_direction(cell, pin)
            if direction is None:
                fail(f"{level}: pin {pin} of {master} has no direction in its Liberty")
            for net in nets:
                if direction == "output":
                    drivers.setdefault(net, name)
                    outputs[name].append(net)
                elif direction == "input":
                    loads[net].append(name)
                    inputs[name].append(net)

    anonymous_set = set(anonymous)

    def label_of(name):
        row = rows.get(name)
        if row is None:
            return None
        if row[0] == "unit":
            return row[1]
        if row[0] == "macro" and "." in name and not name.startswith(("gen_lane", "u_pad_")):
            return name.split(".")[0]
        return None

    def transparent(name):
        row = rows.get(name)
        return row is not None and row[0] == "kind" and row[1] != "tie cells"

    load_memo = {}

    def effective_loads(net, seen):
        if net in load_memo:
            return load_memo[net]
        found = []
        for load in loads.get(net, ()):
            if transparent(load):
                for out in outputs.get(load, ()):
                    if out not in seen:
                        seen.add(out)
                        found.extend(effective_loads(out, seen))
            else:
                found.append(load)
        load_memo[net] = found
        return found

    driver_memo = {}

    def effective_drivers(net, seen):
        if net in driver_memo:
            return driver_memo[net]
        found = []
        driver = drivers.get(net)
        if driver is not None:
            if transparent(driver):
                for into in inputs.get(driver, ()):
                    if into not in seen:
                        seen.add(into)
                        found.extend(effective_drivers(into, seen))
            else:
                found.append(driver)
        driver_memo[net] = found
        return found

    sys.setrecursionlimit(100000)
    neighbours = {}
    for name in anonymous:
        after = set()
        for net in outputs.get(name, ()):
            after.update(effective_loads(net, {net}))
        before = set()
        for net in inputs.get(name, ()):
            before.update(effective_drivers(net, {net}))
        neighbours[name] = (after, before)

    def settle(direction):
        waiting = {name for name in anonymous_set if name not in labels}
        pending = {name: sum(1 for other in neighbours[name][direction] if other in waiting) for name in waiting}
        followers = defaultdict(list)
        for name in waiting:
            for other in neighbours[name][direction]:
                if other in waiting:
                    followers[other].append(name)
        ready = sorted(name for name in waiting if pending[name] == 0)
        cyclic = 0
        while waiting:
            if not ready:
                cyclic += 1
                ready = [min(waiting)]
            name = ready.pop()
            if name not in waiting:
                continue
            waiting.discard(name)
            votes = Counter()
            for other in neighbours[name][direction]:
                label = labels.get(other) if other in anonymous_set else label_of(other)
                if label is not None:
                    votes[label] += 1
            if votes:
                best = max(votes.values())
                labels[name] = min(label for label, count in votes.items() if count == best)
            for follower in followers[name]:
                pending[follower] -= 1
                if pending[follower] == 0 and follower in waiting:
                    ready.append(follower)
        return cyclic

    labels = {}
    cyclic = settle(0) + settle(1)
    if cyclic:
        print(f"{level}: {cyclic} loops of unnamed cells were broken to order them")
    own = f"{level} own logic"
    for name in anonymous:
        if name in labels:
            rows[name] = ("unit", labels[name])
        else:
            rows[name] = ("unit", own)
    unplaced = sum(1 for name in anonymous if rows[name][1] == own)
    print(f"{level}: {len(anonymous)} unnamed cells given a unit by connection, {unplaced} left to the level itself")


def tally(instances, cells, rows):
    table = defaultdict(lambda: [0, 0.0])
    for name, master, _ in instances:
        key = rows[name]
        table[key][0] += 1
        table[key][1] += cells[master]["area"]
    return table


def analyse(level, path, cells, macro_names):
    print(f"{level}: reading {path}")
    instances = read_netlist(path)
    lines = count_instance_lines(path)
    names = [name for name, _, _ in instances]
    if len(set(names)) != len(names):
        fail(f"{path}: instance names repeat")
    rows, anonymous = classify(instances, cells, level, macro_names)
    assign_by_connection(instances, cells, rows, anonymous, level)
    missing = [name for name in names if name not in rows]
    if missing:
        fail(f"{path}: {len(missing)} instances have no row, first {missing[0]}")
    table = tally(instances, cells, rows)
    total = sum(count for count, _ in table.values())
    if total != len(instances) or total != lines:
        fail(f"{path}: rows hold {total} cells, the netlist {lines} instance lines and {len(instances)} parsed instances")
    print(f"{level}: {total} instances in {len(table)} rows, equal to the netlist's {lines} instance lines")
    used = {master for _, master, _ in instances}
    return table, rows, anonymous, used


def ordered_rows(synthesized, routed):
    keys = set(synthesized) | set(routed)

    def sort_key(key):
        section, label = key
        if section == "unit":
            own = label.endswith(" own logic")
            return (0, own, -routed.get(key, synthesized.get(key, [0, 0.0]))[1], label)
        if section == "kind":
            return (1, KIND_ORDER.index(label), "")
        if section == "physical":
            return (2, PHYSICAL_ORDER.index(label), "")
        return (3, 0, label)

    return sorted(keys, key=sort_key)


def logic_total(table):
    count = sum(value[0] for key, value in table.items() if key[0] in ("unit", "kind"))
    area = sum(value[1] for key, value in table.items() if key[0] in ("unit", "kind"))
    return count, area


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def level_rows(level, synthesized, routed, csv_rows):
    rows = []

    def add(section, label, shown, synth, route, share):
        synth_count, synth_area = synth
        routed_count, routed_area = route
        rows.append([shown, number(synth_count), number(synth_area), number(routed_count), number(routed_area),
                     share, number(routed_area - synth_area)])
        csv_rows.append([level, section, label, synth_count, f"{synth_area:.3f}", routed_count,
                         f"{routed_area:.3f}", share])

    keys = ordered_rows(synthesized, routed)
    logic = [key for key in keys if key[0] in ("unit", "kind")]
    rest = [key for key in keys if key[0] not in ("unit", "kind")]
    routed_logic = logic_total(routed)
    for key in logic:
        route = routed.get(key, [0, 0.0])
        add(key[0], key[1], key[1], synthesized.get(key, [0, 0.0]), route, f"{100.0 * route[1] / routed_logic[1]:.1f}")
    add("total", "standard cells, logic", "**standard cells, logic**", logic_total(synthesized), routed_logic, "100.0")
    for key in rest:
        shown = key[1] if key[0] == "physical" else f"{key[1]} (macro)"
        add(key[0], key[1], shown, synthesized.get(key, [0, 0.0]), routed.get(key, [0, 0.0]), "")
    everything = [(sum(value[0] for value in table.values()), sum(value[1] for value in table.values()))
                  for table in (synthesized, routed)]
    add("total", "all instances", "**all instances**", everything[0], everything[1], "")
    return rows


HEADER = ["row", "synth. cells", "synth. um2", "routed cells", "routed um2", "share %", "added um2"]


def main():
    parser = argparse.ArgumentParser(description="Cells and area per unit of both levels.")
    parser.add_argument("--chip", nargs=2, required=True, metavar=("SYNTHESIZED", "ROUTED"), help="netlists of the chip")
    parser.add_argument("--lane", nargs=2, required=True, metavar=("SYNTHESIZED", "ROUTED"), help="netlists of the lane")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of macros (lane, bond pad)")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", required=True, help="the run that made the netlists, for the heading")
    args = parser.parse_args()

    # Read the kit's typical Liberty and the macros' own
    kit = Path(args.kit)
    cells = {}
    read_liberty(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", cells)
    standard = set(cells)
    read_liberty(kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", cells)
    for size in ("256x64", "256x48"):
        read_liberty(kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib", cells)
    for path in args.lib:
        read_liberty(path, cells)

    # The pad ring's corner and spacer cells have no Liberty, so their area is the LEF outline
    io_lef = kit / "sg13g2_io/lef/sg13g2_io.lef"
    for macro, area in read_lef_sizes(io_lef).items():
        if macro not in cells and (macro == "sg13g2_Corner" or macro.startswith("sg13g2_Filler")):
            cells[macro] = {"area": area, "pins": {}, "library": io_lef.name}
    for name, cell in cells.items():
        cell["standard"] = name in standard
        if cell["area"] is None:
            cell["area"] = float("nan")
    lef_sizes = read_lef_sizes(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    macro_names = {name: "sg13g2_Filler* (pad ring spacers)" for name in cells if name.startswith("sg13g2_Filler")}

    tables = {}
    agreement = {}
    used = set()
    for level, (synthesized, routed) in (("elbe_trk", args.chip), ("trk_lane", args.lane)):
        synth_table, synth_rows, synth_anonymous, synth_used = analyse(level, synthesized, cells, macro_names)
        routed_table, routed_rows, routed_anonymous, routed_used = analyse(level, routed, cells, macro_names)
        tables[level] = (synth_table, routed_table)
        used |= synth_used | routed_used

        # Compare the units of the unnamed cells that both netlists hold
        common = set(synth_anonymous) & set(routed_anonymous)
        same = sum(1 for name in common if synth_rows[name] == routed_rows[name])
        agreement[level] = (same, len(common))
        print(f"{level}: {same} of {len(common)} unnamed cells in both netlists fall in the same unit")
        for table in tables[level]:
            for key, (count, area) in table.items():
                if area != area:
                    fail(f"{level}: row {key[1]} holds a cell without a Liberty area")

    # Write the CSV and the document
    csv_rows = []
    text = [
        ".. Generated by scripts/unit_area.py (make unit-area); do not edit.",
        "",
    ]
    title = f"Cells and area per unit ({args.run})"
    text += [title, "-" * len(title), ""]
    text += [
        "Each table counts the instances of one level's flat netlist, synthesized",
        "and routed, and their area from the kit's typical Liberty (the pad ring's",
        "corner and spacer cells from the I/O LEF, which has their outlines). A",
        "cell whose name carries a unit's instance name is counted in that unit.",
        "An unnamed synthesized cell is counted in the unit that most of its loads",
        "belong to, looking through inserted buffers, or failing that in the unit",
        "of most of its drivers. Cells that the layout inserts are counted by kind,",
        "tie cells included, whatever their name. The share is of the routed",
        "standard cells of the level without fill and antenna diodes, and the last",
        "column is the area that the layout added to a row. Every instance of each",
        "netlist falls in exactly one row, and the totals equal the netlist's",
        "instance count.",
        "",
    ]
    notes = [
        "Of the unnamed cells that both netlists of a level hold, "
        + " and ".join(f"{same:,} of {common:,} ({level})" for level, (same, common) in agreement.items())
        + " fall in the same unit in both.",
    ]
    differing = sorted(name for name in used if name in standard and name in lef_sizes
                       and abs(lef_sizes[name] - cells[name]["area"]) > 0.001)
    if differing:
        sizes = [f"{name} ({cells[name]['area']:.4f} and {lef_sizes[name]:.4f} um2)" for name in differing]
        notes.append("The kit's Liberty and LEF give different areas for " + " and ".join(sizes)
                     + ", so totals taken from the layout database differ slightly from these.")
    if not any("tap" in name for name in lef_sizes):
        notes.append("The kit's standard cell library has no tap cell, so no row counts taps.")
    text += textwrap.wrap(" ".join(notes), 78) + [""]

    sources = {"elbe_trk": args.chip, "trk_lane": args.lane}
    for level, heading in (("elbe_trk", "Chip (elbe_trk)"), ("trk_lane", "Lane (trk_lane)")):
        synthesized, routed = tables[level]
        text += [heading, "~" * len(heading), ""]
        text += textwrap.wrap(f"Synthesized ``{sources[level][0]}``, routed ``{sources[level][1]}``.", 78) + [""]
        text += rst_table(HEADER, level_rows(level, synthesized, routed, csv_rows))
        text.append("")

    # Add the lanes into the chip once
    chip_synth, chip_routed = (logic_total(table) for table in tables["elbe_trk"])
    lane_synth, lane_routed = (logic_total(table) for table in tables["trk_lane"])
    lanes = tables["elbe_trk"][1].get(("macro", "trk_lane"), [0, 0.0])[0]
    heading = "All levels"
    text += [heading, "~" * len(heading), ""]
    text += [f"The chip's logic standard cells and those of its {lanes} lanes, without fill.", ""]
    summary = [
        ["synthesized", number(chip_synth[0] + lanes * lane_synth[0]), number(chip_synth[1] + lanes * lane_synth[1])],
        ["routed", number(chip_routed[0] + lanes * lane_routed[0]), number(chip_routed[1] + lanes * lane_routed[1])],
    ]
    antenna = tables["elbe_trk"][1].get(("physical", "antenna diodes"), [0, 0.0])
    summary.append(["routed, with antenna diodes", number(chip_routed[0] + antenna[0] + lanes * lane_routed[0]),
                    number(chip_routed[1] + antenna[1] + lanes * lane_routed[1])])
    text += rst_table(["netlists", "cells", "area um2"], summary)
    text.append("")
    csv_rows.append(["all", "total", "standard cells, logic", chip_synth[0] + lanes * lane_synth[0],
                     f"{chip_synth[1] + lanes * lane_synth[1]:.3f}", chip_routed[0] + lanes * lane_routed[0],
                     f"{chip_routed[1] + lanes * lane_routed[1]:.3f}", ""])

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "section", "row", "synth_cells", "synth_um2", "routed_cells", "routed_um2", "share_pct"])
        writer.writerows(csv_rows)
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(text))
    print(f"wrote {args.csv} and {args.rst}")
    print("UNIT AREA PASS")


if __name__ == "__main__":
    main()
