# Bonding diagram of the chip

import argparse
import csv
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Assumed 56-lead QFN bodies in mm. No package drawing is available, so
# common outlines stand in for it, the 8 x 8 mm body by default.
PACKAGES = {
    "8x8": {"body": 8.0, "pitch": 0.5, "lead_length": 0.4, "lead_width": 0.25, "exposed_pad": 5.6},
    "7x7": {"body": 7.0, "pitch": 0.4, "lead_length": 0.4, "lead_width": 0.2, "exposed_pad": 5.2},
}
LEADS_PER_SIDE = 14

# Assumed assembly limits for 25 um gold ball bonding, taken from common QFN
# rules because the assembly house is not known. Lengths are in the plane.
MAX_LENGTH_MM = 3.0
MAX_ANGLE_DEG = 45.0

SIDES = ("west", "south", "east", "north")
NORMALS = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}

# Layer and colour of each kind of shape
LAYERS = {
    "body": (1, 0x606060, False),
    "exposed": (2, 0xd8d8d8, True),
    "lead": (3, 0xc08a3e, True),
    "die": (4, 0xdfe6ef, True),
    "seal": (5, 0x505868, True),
    "text": (9, 0x000000, True),
}
RAILS = {
    "signal": 0x404040,
    "VDD": 0xd62728,
    "VSS": 0x1f5fb4,
    "IOVDD": 0xff8c00,
    "IOVSS": 0x2ca02c,
}

WIRE_COLUMNS = ["pad", "lead", "pin", "side", "pad_x_mm", "pad_y_mm", "lead_x_mm", "lead_y_mm", "length_mm", "angle_deg"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_pads(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    numbers = []
    for row in rows:
        try:
            row["pad"] = int(row["pad"])
            row["lead"] = int(row["lead"])
            row["x"] = float(row["bond_x_um"])
            row["y"] = float(row["bond_y_um"])
        except (KeyError, ValueError):
            fail(f"{path}: unparsed row {row}")
        numbers.append(row["pad"])
    if numbers != list(range(1, 4 * LEADS_PER_SIDE + 1)):
        fail(f"{path}: pads {numbers}, expected 1 to {4 * LEADS_PER_SIDE} in order")
    print(f"read {len(rows)} pads from {path}")
    return rows


def lead_tip(lead, package):
    side = SIDES[(lead - 1) // LEADS_PER_SIDE]
    step = (lead - 1) % LEADS_PER_SIDE
    span = (LEADS_PER_SIDE - 1) * package["pitch"] / 2
    inner = package["body"] / 2 - package["lead_length"]

    # Leads run anticlockwise from the north end of the west side
    along = -span + step * package["pitch"]
    if side == "west":
        return side, (-inner, -along)
    if side == "south":
        return side, (along, -inner)
    if side == "east":
        return side, (inner, along)
    return side, (-along, inner)


def wires_cross(first, second):
    def orientation(a, b, c):
        value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
        return (value > 1e-12) - (value < -1e-12)

    p1, p2 = first
    q1, q2 = second
    return (orientation(p1, p2, q1) * orientation(p1, p2, q2) < 0
            and orientation(q1, q2, p1) * orientation(q1, q2, p2) < 0)


def read_die(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    seal = layout.cell("sealring")
    if seal is None:
        fail(f"{path}: no sealring cell")
    bond = next((cell for cell in layout.each_cell() if cell.name.startswith("bondpad")), None)
    if bond is None:
        fail(f"{path}: no bond pad cell")

    # Merge the rings of every seal ring layer into one band, leaving out the
    # boundary and marker layers, which cover the whole die
    band = db.Region()
    for layer in layout.layer_indexes():
        for polygon in db.Region(seal.begin_shapes_rec(layer)).merged().each():
            if polygon.holes() > 0:
                band.insert(polygon)
    band.merge()
    if band.is_empty():
        fail(f"{path}: the sealring cell has no ring")
    print(f"read {path}: die {die.width():.2f} x {die.height():.2f} um, bond pad {bond.dbbox().width():.1f} um")
    return layout.dbu, die, band, bond.dbbox().width()


def main():
    parser = argparse.ArgumentParser(description="Bonding diagram on the assumed 56-lead QFN")
    parser.add_argument("--pads", required=True, help="pad list CSV from scripts/pad_list.py")
    parser.add_argument("--gds", required=True, help="final GDS, for the die outline, seal ring and bond pad size")
    parser.add_argument("--run", required=True, help="run named on the picture")
    parser.add_argument("--image", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--package", choices=sorted(PACKAGES), default="8x8", help="assumed QFN body")
    parser.add_argument("--max-length", type=float, default=MAX_LENGTH_MM, help="wire length limit in mm")
    parser.add_argument("--max-angle", type=float, default=MAX_ANGLE_DEG, help="largest angle from the pad normal")
    parser.add_argument("--strict", action="store_true", help="fail if a wire is outside the limits")
    args = parser.parse_args()
    package = PACKAGES[args.package]
    body_mm = package["body"]
    lead_length_mm = package["lead_length"]
    print(f"package: 56-lead QFN {body_mm:.1f} x {body_mm:.1f} mm, {package['pitch']} mm lead pitch")

    pads = read_pads(args.pads)
    gds_dbu, die, seal_band, bond_um = read_die(args.gds)
    centre_x, centre_y = die.center().x, die.center().y

    # Measure each wire from its bond pad centre to its lead's inner end
    wires = []
    for pad in pads:
        side, tip = lead_tip(pad["lead"], package)
        if pad["lead"] != pad["pad"] or side != pad["side"]:
            fail(f"pad {pad['pad']} on the {pad['side']} side goes to lead {pad['lead']} on the {side} side")
        start = ((pad["x"] - centre_x) / 1000, (pad["y"] - centre_y) / 1000)
        vector = (tip[0] - start[0], tip[1] - start[1])
        normal = NORMALS[side]
        outward = vector[0] * normal[0] + vector[1] * normal[1]
        sideways = abs(vector[0] * normal[1] - vector[1] * normal[0])
        if outward <= 0:
            fail(f"wire of pad {pad['pad']} runs back over the die")
        wires.append({
            "pad": pad["pad"],
            "lead": pad["lead"],
            "pin": pad["pin"],
            "side": side,
            "start": start,
            "end": tip,
            "length": math.hypot(*vector),
            "angle": math.degrees(math.atan2(sideways, outward)),
        })

    # Stop on wires that cross
    crossings = [(first["pad"], second["pad"]) for index, first in enumerate(wires) for second in wires[index + 1:]
                 if wires_cross((first["start"], first["end"]), (second["start"], second["end"]))]
    for first, second in crossings:
        print(f"wires of pads {first} and {second} cross")
    if crossings:
        fail(f"{len(crossings)} pairs of wires cross")

    longest = max(wires, key=lambda wire: wire["length"])
    steepest = max(wires, key=lambda wire: wire["angle"])
    shortest = min(wires, key=lambda wire: wire["length"])
    summary = [
        f"longest wire: pad {longest['pad']} ({longest['pin']}) to lead {longest['lead']}, "
        f"{longest['length']:.3f} mm at {longest['angle']:.1f} deg",
        f"steepest wire: pad {steepest['pad']} ({steepest['pin']}) to lead {steepest['lead']}, "
        f"{steepest['angle']:.1f} deg from the pad edge normal, {steepest['length']:.3f} mm",
        f"shortest wire: pad {shortest['pad']} ({shortest['pin']}) to lead {shortest['lead']}, "
        f"{shortest['length']:.3f} mm at {shortest['angle']:.1f} deg",
    ]
    for line in summary:
        print(line)

    # Judge every wire against the assumed limits
    outside = []
    for wire in wires:
        faults = []
        if wire["length"] > args.max_length:
            faults.append(f"length {wire['length']:.3f} mm over {args.max_length:.2f} mm")
        if wire["angle"] > args.max_angle:
            faults.append(f"angle {wire['angle']:.1f} deg over {args.max_angle:.1f} deg")
        if faults:
            outside.append(wire)
            print(f"outside the limits: pad {wire['pad']} ({wire['pin']}) to lead {wire['lead']}, {', '.join(faults)}")
    print(f"smallest margin: length {args.max_length - longest['length']:+.3f} mm (pad {longest['pad']}), "
          f"angle {args.max_angle - steepest['angle']:+.1f} deg (pad {steepest['pad']})")
    verdict = "WITHIN LIMITS" if not outside else "OUTSIDE LIMITS"
    print(f"bond wires {verdict}: {len(wires) - len(outside)} of {len(wires)} wires within "
          f"{args.max_length:.2f} mm and {args.max_angle:.1f} deg from the pad normal, "
          f"package {args.package}")
    if outside and args.strict:
        fail(f"{len(outside)} wires outside the assumed bonding limits")

    Path(args.wires).parent.mkdir(parents=True, exist_ok=True)
    with open(args.wires, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(WIRE_COLUMNS)
        for wire in wires:
            writer.writerow([wire["pad"], wire["lead"], wire["pin"], wire["side"],
                             f"{wire['start'][0]:.4f}", f"{wire['start'][1]:.4f}",
                             f"{wire['end'][0]:.4f}", f"{wire['end'][1]:.4f}",
                             f"{wire['length']:.3f}", f"{wire['angle']:.1f}"])
    print(f"wrote {args.wires}")

    # Draw in um about the package centre
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("bonding")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}
    for index, rail in enumerate(RAILS):
        layers[f"pad {rail}"] = layout.layer(10 + index, 0)
        layers[f"wire {rail}"] = layout.layer(20 + index, 0)

    def insert(name, shape):
        top.shapes(layers[name]).insert(shape)

    generator = db.TextGenerator.default_generator()

    def label(text, x, y, height, anchor="centre"):
        region = generator.text(text, layout.dbu, height / generator.dheight())
        box = region.bbox()
        if anchor == "left":
            origin = db.Point(0, box.center().y)
        else:
            origin = box.center()
        shift = db.Point(round(x / layout.dbu), round(y / layout.dbu)) - origin
        top.shapes(layers["text"]).insert(region.moved(shift.x, shift.y))
        return (box.right - origin.x) * layout.dbu + x

    half_body = body_mm * 500
    insert("body", db.DPath([db.DPoint(-half_body, -half_body), db.DPoint(half_body, -half_body),
                             db.DPoint(half_body, half_body), db.DPoint(-half_body, half_body),
                             db.DPoint(-half_body, -half_body)], 20))
    half_exposed = package["exposed_pad"] * 500
    insert("exposed", db.DBox(-half_exposed, -half_exposed, half_exposed, half_exposed))

    # Mark pin 1 in the body's north-west corner
    insert("body", db.DPolygon.ellipse(db.DBox(-half_body + 150, half_body - 350, -half_body + 350, half_body - 150), 48))

    # Die, seal ring and bond pads
    insert("die", db.DBox(die.left - centre_x, die.bottom - centre_y, die.right - centre_x, die.top - centre_y))
    seal_shift = db.DCplxTrans(1.0, 0, False, -centre_x, -centre_y)
    for polygon in seal_band.each():
        insert("seal", polygon.to_dtype(gds_dbu).transformed(seal_shift))
    label("elbe_trk", 0, 0, 120)
    for pad, wire in zip(pads, wires):
        rail = pad["pin"] if pad["pin"] in RAILS else "signal"
        x, y = wire["start"][0] * 1000, wire["start"][1] * 1000
        insert(f"pad {rail}", db.DBox(x - bond_um / 2, y - bond_um / 2, x + bond_um / 2, y + bond_um / 2))
        normal = NORMALS[wire["side"]]
        label(str(pad["pad"]), x - normal[0] * 140, y - normal[1] * 140, 65)

        # Wire and lead
        end_x, end_y = wire["end"][0] * 1000, wire["end"][1] * 1000
        insert(f"wire {rail}", db.DPath([db.DPoint(x, y), db.DPoint(end_x, end_y)], 12))
        outer_x, outer_y = end_x + normal[0] * lead_length_mm * 1000, end_y + normal[1] * lead_length_mm * 1000
        lead = db.DPath([db.DPoint(end_x, end_y), db.DPoint(outer_x, outer_y)], package["lead_width"] * 1000)
        insert("lead", lead.polygon())
        label(str(pad["lead"]), outer_x + normal[0] * 220, outer_y + normal[1] * 220, 150)

    # Title, assumptions, legend and wire figures
    left = -half_body - 500
    notes = [
        (f"Package dimensions assumed: body {body_mm:.1f} x {body_mm:.1f} mm, {LEADS_PER_SIDE} leads a side", 150),
        (f"at {package['pitch']} mm pitch, leads {package['lead_width']} x {lead_length_mm} mm, "
         f"exposed pad {package['exposed_pad']:.1f} x {package['exposed_pad']:.1f} mm", 150),
        (f"Die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} mm and seal ring from {args.gds}", 150),
        (f"Bond pads from {args.pads}, drawn by {args.run}", 150),
    ]
    line_y = half_body + 600
    for text, height in reversed(notes):
        label(text, left, line_y, height, "left")
        line_y += 300
    label("Elbe-TRK bonding diagram, 56-lead QFN, top view", left, line_y + 100, 230, "left")
    legend_y = -half_body - 1000
    x = left
    for rail in RAILS:
        insert(f"pad {rail}", db.DBox(x, legend_y - 100, x + 200, legend_y + 100))
        x = label(rail, x + 300, legend_y, 150, "left") + 400
    figures = [
        ("longest", longest),
        ("steepest", steepest),
        ("shortest", shortest),
    ]
    for index, (name, wire) in enumerate(figures):
        label(f"{name} wire: pad {wire['pad']} to lead {wire['lead']}, {wire['length']:.2f} mm, "
              f"{wire['angle']:.1f} deg from normal", left, legend_y - 450 - index * 300, 150, "left")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {name: (colour, solid) for name, (_, colour, solid) in LAYERS.items()}
    for rail, colour in RAILS.items():
        styles[f"pad {rail}"] = (colour, True)
        styles[f"wire {rail}"] = (colour, True)
    for name, (colour, solid) in styles.items():
        info = layout.get_info(layers[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if solid else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = top.dbbox().enlarged(200, 200)
    height = round(args.width * extent.height() / extent.width())
    Path(args.image).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.image, args.width, height, 0, 2, 0, extent, False)
    print(f"wrote {args.image} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
