# Bond pad junction check

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_KLAYOUT = f"{KIT}/libs.tech/klayout"
KIT_DECK = f"{KIT_KLAYOUT}/tech/drc/ihp-sg13g2.drc"
KIT_IO_GDS = f"{KIT}/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
KIT_PAD_CONFIG = f"{KIT}/libs.tech/librelane/sg13g2_io/config.tcl"
METALS = ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]
RULES = [f"Pad.fR_{metal}" for metal in METALS]
CHIP_CELLS = [
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss",
]
PAD_SIZE = (80000, 180000)
BOND_SIZE = 70000
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def fail(message):
    sys.exit(f"pad_junction: {message}")


def kit_offset():
    text = open(KIT_PAD_CONFIG).read()
    found = re.search(r'PAD_BONDPAD_OFFSETS\)\s+"sg13g2_IOPad\*"\s+"([-\d.]+),\s*([-\d.]+)"', text)
    if not found:
        fail(f"no bond pad offset in {KIT_PAD_CONFIG}")
    return round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)


def make_kit_bondpad(folder):
    output = os.path.join(folder, "bondpad_70x70.gds")
    klayout = shutil.which("klayout")
    if not klayout:
        fail("klayout is not on PATH")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT_KLAYOUT)
    command = [klayout, "-n", "sg13g2", "-zz", "-r", f"{KIT_KLAYOUT}/tech/scripts/bondpad.py",
               "-rd", "diameter=70.0", "-rd", "shape=square", "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"kit bond pad generator failed:\n{result.stdout}{result.stderr}")
    return output


def def_placements(def_file):
    """Pad and bond pad placements of a DEF, as (master, x, y, orientation) by instance."""
    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and (match.group(2).startswith("sg13g2_IOPad") or match.group(2).startswith("bondpad")):
                    name, master, x, y, orientation = match.groups()
                    placements[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    return placements


def placed_trans(x, y, orientation, size):
    rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
    box = db.Box(0, 0, *size).transformed(rotation)
    return db.Trans(ORIENTATIONS[orientation], x - box.left, y - box.bottom)


def project_offset(def_file):
    """Bond pad corner in the frame of its pad cell, which must be the same for every pad."""
    placements = def_placements(def_file)
    offsets = collections.Counter()
    population = collections.Counter()
    for name, (master, x, y, orientation) in placements.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = placements.get(f"IO_BOND_{name}")
        if bond is None:
            fail(f"{name} has no bond pad in {def_file}")
        pad = placed_trans(x, y, orientation, PAD_SIZE)
        bond_box = db.Box(bond[1], bond[2], bond[1] + BOND_SIZE, bond[2] + BOND_SIZE)
        local = bond_box.transformed(pad.inverted())
        offsets[(local.left, local.bottom)] += 1
        population[master] += 1
    if not offsets:
        fail(f"no pad cells in {def_file}")
    for (x, y), count in sorted(offsets.items()):
        print(f"  {count} bond pads at ({x / 1000:.3f}, {y / 1000:.3f}) um in their pad cell's frame")
    if len(offsets) != 1:
        fail("bond pads sit at more than one offset")
    return next(iter(offsets)), population


def import_cell(layout, gds, name, new_name, shift):
    source = db.Layout()
    source.read(gds)
    cell = source.cell(name)
    if cell is None:
        fail(f"no cell {name} in {gds}")
    target = layout.create_cell(new_name)
    target.copy_tree(cell)
    target.transform(db.Trans(*shift))
    return target


def run_deck(gds, top, folder, threads):
    report = os.path.abspath(os.path.join(folder, f"{top}.lyrdb"))
    log = os.path.join(folder, f"{top}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", KIT_DECK, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"report={report}", "-rd", f"topcell={top}", "-rd", f"threads={threads}",
               "-rd", "run_mode=flat", "-rd", "tables=pad", "-rd", "no_recommended=false",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        fail(f"deck exited {result.returncode} on {top}, see {log}")
    missing = [rule for rule in RULES if f"Executing rule {rule}" not in text]
    if missing:
        fail(f"deck did not run {' '.join(missing)} on {top}, see {log}")
    return count_markers(report)


def count_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    database = rdb.ReportDatabase()
    database.load(report)
    names = {category.rdb_id(): category.name().strip("'") for category in database.each_category()}
    counts = collections.Counter()
    for item in database.each_item():
        counts[names[item.category_id()]] += 1
    if sum(counts.values()) != database.num_items():
        fail(f"unparsed items in {report}")
    return counts


def print_row(label, counts):
    others = sorted(set(counts) - set(RULES))
    row = "  ".join(f"{counts.get(rule, 0):5d}" for rule in RULES)
    extra = "  " + " ".join(f"{name}={counts[name]}" for name in others) if others else ""
    print(f"{label:34s}{row}{extra}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/padjunction/junction")
    parser.add_argument("--def", dest="def_file", default="build/pd/elbe_trk/6_final.def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--cells", nargs="+", default=CHIP_CELLS)
    parser.add_argument("--signoff", help="lyrdb of the chip's sign-off to compare the tally with")
    parser.add_argument("--chip", nargs="*", default=[], help="whole chip GDS files to count the pad rules on")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for needed in (KIT_DECK, KIT_IO_GDS, KIT_PAD_CONFIG, arguments.def_file):
        if not os.path.exists(needed):
            fail(f"missing {needed}")

    # Read both placements
    kit_x, kit_y = kit_offset()
    print(f"kit: bond pad at ({kit_x / 1000:.3f}, {kit_y / 1000:.3f}) um from the pad cell ({KIT_PAD_CONFIG})")
    print(f"project: bond pads in {arguments.def_file}")
    (project_x, project_y), population = project_offset(arguments.def_file)

    # Build one pair per cell and placement
    print("generating the kit's 70 um square bond pad", flush=True)
    kit_bondpad = make_kit_bondpad(arguments.out)
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(KIT_IO_GDS)
    # The kit's bond pad is drawn about its centre, the platform's from its lower left corner
    bondpads = {
        "kit": import_cell(layout, kit_bondpad, "bondpad_70x70", "kit_bondpad_70x70", (BOND_SIZE // 2, BOND_SIZE // 2)),
        "project": import_cell(layout, f"{arguments.platform}/gds/bondpad_70x70.gds", "bondpad_70x70", "project_bondpad_70x70", (0, 0)),
    }
    offsets = {"kit": (kit_x, kit_y), "project": (project_x, project_y)}
    tops = []
    for cell_name in arguments.cells:
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"no cell {cell_name} in {KIT_IO_GDS}")
        for placement in ("kit", "project"):
            top = layout.create_cell(f"{placement}_{cell_name}")
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
            top.insert(db.CellInstArray(bondpads[placement].cell_index(), db.Trans(*offsets[placement])))
            tops.append((placement, cell_name, top.name))
    gds = os.path.join(arguments.out, "pad_junction.gds")
    layout.write(gds)
    print(f"wrote {gds}: {len(tops)} pairs")

    # Run the kit's pad table on each pair
    print(f"{'pair':34s}" + "  ".join(f"{rule[7:]:>5s}" for rule in RULES))
    results = {}
    for placement, cell_name, top in tops:
        results[(placement, cell_name)] = run_deck(gds, top, arguments.out, arguments.threads)
        print_row(top, results[(placement, cell_name)])

    # Scale each pair by the chip's pad count
    print("chip tally from the pairs, by the pad cells of the DEF:")
    for placement in ("kit", "project"):
        tally = collections.Counter()
        for cell_name, count in population.items():
            if (placement, cell_name) not in results:
                fail(f"{cell_name} is placed in the chip but was not checked")
            for rule, markers in results[(placement, cell_name)].items():
                tally[rule] += markers * count
        print_row(f"{placement} pairs x {sum(population.values())}", tally)
    if arguments.signoff:
        print_row("sign-off lyrdb", count_markers(arguments.signoff))

    # Count the same rules on whole chips
    for chip in arguments.chip:
        if not os.path.exists(chip):
            fail(f"missing {chip}")
        print(f"running the pad table on {chip}", flush=True)
        folder = os.path.join(arguments.out, os.path.basename(os.path.dirname(os.path.abspath(chip))))
        os.makedirs(folder, exist_ok=True)
        print_row(chip, run_deck(chip, "elbe_trk", folder, arguments.threads))


if __name__ == "__main__":
    main()
