# Pad list of the chip

import argparse
import csv
import re
import sys
from pathlib import Path

SIDES = ("west", "south", "east", "north")

# Pad cell and pin direction of each kind in the pad order tables
SIGNAL_CELLS = {
    "in": ("sg13g2_IOPadIn", "input"),
    "out": ("sg13g2_IOPadOut16mA", "output"),
}
SUPPLY_CELLS = {
    "VDD": ("sg13g2_IOPadVdd", "power", "core"),
    "VSS": ("sg13g2_IOPadVss", "ground", "core"),
    "IOVDD": ("sg13g2_IOPadIOVdd", "power", "I/O"),
    "IOVSS": ("sg13g2_IOPadIOVss", "ground", "I/O"),
}
SUPPLY_KINDS = {"core": "supply", "I/O": "I/O supply"}

# Clock domain or group of each signal pin, by the name without its bit
SIGNAL_DOMAINS = {
    "samp_clk": "samp_clk (clock)",
    "samp_i": "samp_clk",
    "samp_q": "samp_clk",
    "samp_ovf": "samp_clk",
    "clk": "clk (clock)",
    "rst_n": "asynchronous reset",
    "pps": "asynchronous",
    "spi_sclk": "spi_sclk (clock)",
    "spi_cs_n": "spi_sclk",
    "spi_mosi": "spi_sclk",
    "spi_miso": "spi_sclk",
    "irq": "asynchronous level",
    "status": "asynchronous level",
    "scan_en": "scan control",
    "scan_mode": "scan control",
    "scan_in": "scan_clk (shift)",
    "scan_out": "scan_clk (shift)",
}

COLUMNS = ["pad", "lead", "pin", "direction", "cell", "domain", "side", "bond_x_um", "bond_y_um", "instance"]

# Bond pad centre within this distance of a pin port or a GDS bond pad is a match
MATCH_UM = 0.01

failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def mismatch(message):
    print(f"MISMATCH: {message}")
    failures.append(message)


def read_pad_order(path):
    lines = Path(path).read_text().splitlines()

    # Find the Pad order section
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Pad order" and re.fullmatch(r"-{9,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        fail(f"no section 'Pad order' in {path}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"-+", lines[index + 1].strip()) and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            end = index
            break

    # Read each side's table after its title line
    rows = []
    side = None
    index = start
    while index < end:
        line = lines[index]
        title = re.match(r"(West|South|East|North) side\b", line)
        if title:
            side = title.group(1).lower()
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            if side is None:
                fail(f"{path}:{index + 1}: table without a side title")
            columns = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
            header = split_row(lines[index + 1], columns)
            if header != ["pad", "pin", "kind", "instance"]:
                fail(f"{path}:{index + 2}: unexpected table header {header}")
            if not re.fullmatch(r"=+( +=+)+", lines[index + 2].strip()):
                fail(f"{path}:{index + 3}: header rule missing")
            index += 3
            while not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
                if index + 1 >= end:
                    fail(f"{path}:{index + 1}: pad table not closed")
                cells = split_row(lines[index], columns)
                if len(cells) != 4 or not cells[0].isdigit() or not all(cells):
                    fail(f"{path}:{index + 1}: unparsed pad row '{lines[index]}'")
                rows.append({"pad": int(cells[0]), "pin": cells[1], "kind": cells[2], "instance": cells[3], "side": side})
                index += 1
            side = None
        index += 1

    # Hold the tables to 56 pads, 14 a side, numbered in order
    numbers = [row["pad"] for row in rows]
    if numbers != list(range(1, 57)):
        fail(f"{path}: pad order tables number {len(rows)} pads as {numbers}, expected 1 to 56 in order")
    for position, side in enumerate(SIDES):
        sides = {row["side"] for row in rows[14 * position:14 * position + 14]}
        if sides != {side}:
            fail(f"{path}: pads {14 * position + 1} to {14 * position + 14} are listed under {sorted(sides)}, expected {side}")
    print(f"read {len(rows)} pads in order from {path}")
    return rows


def split_row(line, columns):
    cells = []
    for number, (begin, finish) in enumerate(columns):
        text = line[begin:] if number == len(columns) - 1 else line[begin:columns[number + 1][0]]
        cells.append(text.strip())
    return cells


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path, names):
    sections = {name: [] for name in names}
    current = None
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", stripped)]
            head = stripped.split(" ", 1)[0]
            if current is None and head in sections:
                current = head
                continue
            if current and stripped == f"END {current}":
                current = None
                continue
            if current:
                sections[current].append(stripped)
    if units is None or die is None or len(die) != 4:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    for name in names:
        if not sections[name]:
            fail(f"{path}: section {name} missing or empty")
    return units, die, sections


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("- ") and text:
            yield " ".join(text)
            text = []
        text.append(line)
    if text:
        yield " ".join(text)


def placed_centre(statement, size, units):
    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", statement)
    if not match:
        fail(f"unparsed placement in '{statement[:120]}'")
    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2, orientation


def read_layout(path, sizes):
    units, die, sections = def_sections(path, ["COMPONENTS", "PINS"])
    die_x, die_y = die[0] / units, die[1] / units
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f"read {path}: die {die_width:.2f} x {die_height:.2f} um")

    # Collect pad cells and bond pads
    pads = {}
    bonds = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3:
            fail(f"unparsed component '{statement[:120]}'")
        name, master = words[1], words[2]
        if master.startswith("sg13g2_IOPad"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            x, y, orientation = placed_centre(statement, sizes[master], units)
            pads[name.split(".")[0]] = {"component": name, "cell": master, "x": x - die_x, "y": y - die_y}
        elif master.startswith("bondpad"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            x, y, orientation = placed_centre(statement, sizes[master], units)
            bonds[name] = {"x": x - die_x, "y": y - die_y}
    print(f"found {len(pads)} pad cells and {len(bonds)} bond pads")

    # Collect pin ports with their centres
    ports = []
    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            point = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not (rect and point and direction):
                fail(f"unparsed pin '{statement[:120]}'")
            left, bottom, right, top = (int(value) for value in rect.groups())

            # Pin shapes are centred on their point, so the orientation cannot move the centre
            if left + right != 0 or bottom + top != 0:
                fail(f"pin {name} has a shape not centred on its point")
            ports.append({
                "pin": name,
                "direction": direction.group(1).lower(),
                "use": use.group(1).lower() if use else "signal",
                "x": int(point.group(1)) / units - die_x,
                "y": int(point.group(2)) / units - die_y,
            })
    print(f"found {len(ports)} pin ports")
    return (die_width, die_height), pads, bonds, ports


def side_of(x, y, die):
    distances = {"west": x, "south": y, "east": die[0] - x, "north": die[1] - y}
    return min(distances, key=distances.get)


def layout_order(pads, die):
    by_side = {side: [] for side in SIDES}
    for wrapper, pad in pads.items():
        pad["side"] = side_of(pad["x"], pad["y"], die)
        by_side[pad["side"]].append(wrapper)

    # Number anticlockwise from the north end of the west side
    by_side["west"].sort(key=lambda wrapper: -pads[wrapper]["y"])
    by_side["south"].sort(key=lambda wrapper: pads[wrapper]["x"])
    by_side["east"].sort(key=lambda wrapper: pads[wrapper]["y"])
    by_side["north"].sort(key=lambda wrapper: -pads[wrapper]["x"])
    return [wrapper for side in SIDES for wrapper in by_side[side]]


def gds_bond_centres(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    for instance in top.each_inst():
        if instance.cell.name.startswith("bondpad"):
            centre = instance.dbbox().center()
            centres.append((centre.x, centre.y))
    print(f"read {path}: {len(centres)} bond pads under {top.name}")
    return centres


def domain_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if base not in SIGNAL_DOMAINS:
        fail(f"pin {pin} has no domain in this script")
    return SIGNAL_DOMAINS[base]


def check_pad(row, wrapper, pads, bonds, ports, die):
    number = row["pad"]
    expected = row["instance"]
    if wrapper != expected:
        mismatch(f"pad {number} ({row['side']}): layout has {wrapper}, pad order has {expected}")
        return None
    pad = pads[wrapper]
    if pad["side"] != row["side"]:
        mismatch(f"pad {number}: {wrapper} is on the {pad['side']} side, pad order has {row['side']}")

    # Pad cell and direction for the kind
    pin = row["pin"]
    if row["kind"] in SIGNAL_CELLS:
        cell, direction = SIGNAL_CELLS[row["kind"]]
        domain = domain_of(pin)
    elif pin in SUPPLY_CELLS and row["kind"] == SUPPLY_KINDS[SUPPLY_CELLS[pin][2]]:
        cell, direction, group = SUPPLY_CELLS[pin]
        domain = f"{group} {pin}"
    else:
        mismatch(f"pad {number}: kind '{row['kind']}' with pin {pin} is not known")
        return None
    if pad["cell"] != cell:
        mismatch(f"pad {number}: {wrapper} is {pad['cell']}, a pad of kind {row['kind']} must be {cell}")

    # Bond pad in front of its own pad cell
    bond_name = f"IO_BOND_{pad['component']}"
    if bond_name not in bonds:
        mismatch(f"pad {number}: no bond pad {bond_name}")
        return None
    bond = bonds[bond_name]
    along = abs(bond["x"] - pad["x"]) if pad["side"] in ("south", "north") else abs(bond["y"] - pad["y"])
    edge_bond = {"west": bond["x"], "south": bond["y"], "east": die[0] - bond["x"], "north": die[1] - bond["y"]}[pad["side"]]
    edge_pad = {"west": pad["x"], "south": pad["y"], "east": die[0] - pad["x"], "north": die[1] - pad["y"]}[pad["side"]]
    if along > MATCH_UM or edge_bond >= edge_pad:
        mismatch(f"pad {number}: bond pad at ({bond['x']:.3f}, {bond['y']:.3f}) is not in front of {wrapper}")

    # Pin port on the bond pad
    found = [port for port in ports if abs(port["x"] - bond["x"]) <= MATCH_UM and abs(port["y"] - bond["y"]) <= MATCH_UM]
    if len(found) != 1:
        mismatch(f"pad {number}: {len(found)} pin ports on the bond pad of {wrapper}, expected 1")
        return None
    port = found[0]
    if port["pin"] != pin:
        mismatch(f"pad {number}: bond pad of {wrapper} carries pin {port['pin']}, pad order has {pin}")
    layout_direction = port["use"] if port["use"] in ("power", "ground") else port["direction"]
    if layout_direction != direction:
        mismatch(f"pad {number}: pin {port['pin']} is {layout_direction}, a pad of kind {row['kind']} is {direction}")

    return {
        "pad": number,
        "lead": number,
        "pin": pin,
        "direction": direction,
        "cell": pad["cell"],
        "domain": domain,
        "side": pad["side"],
        "bond_x_um": f"{bond['x']:.3f}",
        "bond_y_um": f"{bond['y']:.3f}",
        "instance": wrapper,
    }


def write_table(path, rows, source):
    headings = ["pad", "lead", "pin", "dir", "pad cell", "domain", "side", "bond x (um)", "bond y (um)"]
    table = [[str(row["pad"]), str(row["lead"]), row["pin"], row["direction"], row["cell"], row["domain"], row["side"],
              f"{float(row['bond_x_um']):,.1f}", f"{float(row['bond_y_um']):,.1f}"] for row in rows]
    widths = [max(len(headings[column]), *(len(line[column]) for line in table)) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [f".. Generated by scripts/pad_list.py (make pad-list) from {source}; do not edit.", "", rule, format_line(headings), rule]
    lines += [format_line(line) for line in table]
    lines += [rule, ""]
    Path(path).write_text("\n".join(lines))
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Pad list from the chip's final layout, held to the pad order")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad sizes")
    parser.add_argument("--order", required=True, help="pad ring description with the Pad order tables")
    parser.add_argument("--gds", help="final GDS, whose bond pads must match the DEF")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    # Remove the last outputs so that a failed run leaves no stale pad list
    for output in (args.csv, args.rst):
        Path(output).unlink(missing_ok=True)

    order = read_pad_order(args.order)
    sizes = read_macro_sizes(args.lef)
    die, pads, bonds, ports = read_layout(args.def_file, sizes)

    # Compare the layout's order with the documented one
    placed = layout_order(pads, die)
    if len(placed) != len(order):
        mismatch(f"layout has {len(placed)} pad cells, pad order has {len(order)}")
    expected = {row["instance"] for row in order}
    for wrapper in sorted(set(placed) - expected):
        mismatch(f"pad cell {wrapper} is not in the pad order")
    for wrapper in sorted(expected - set(placed)):
        mismatch(f"pad {wrapper} of the pad order is not in the layout")
    if len(bonds) != len(order):
        mismatch(f"layout has {len(bonds)} bond pads, pad order has {len(order)}")
    rows = []
    for row, wrapper in zip(order, placed):
        checked = check_pad(row, wrapper, pads, bonds, ports, die)
        if checked:
            rows.append(checked)

    # Match the bond pads of the GDS to those of the DEF
    if args.gds:
        centres = gds_bond_centres(args.gds)
        if len(centres) != len(bonds):
            mismatch(f"GDS has {len(centres)} bond pads, DEF has {len(bonds)}")
        for row in rows:
            x, y = float(row["bond_x_um"]), float(row["bond_y_um"])
            if not any(abs(x - gx) <= MATCH_UM and abs(y - gy) <= MATCH_UM for gx, gy in centres):
                mismatch(f"pad {row['pad']}: no bond pad in the GDS at ({x:.3f}, {y:.3f})")

    if failures:
        fail(f"{len(failures)} differences between {args.def_file} and the pad order in {args.order}")

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {args.csv}")
    write_table(args.rst, rows, args.def_file)

    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    print("pads by side: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    print(f"PASS: {len(rows)} pads in the layout match the pad order")


if __name__ == "__main__":
    main()
