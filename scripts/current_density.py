"""DC current density of the supply grids and pads."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10.0
TOLERANCE = 0.002

failures = []


def fail(message):
    print(f"CURRENT FAIL: {message}")
    sys.exit(1)


def read_lef_limits(path):
    """Give the layer order and each layer's type and DCCURRENTDENSITY."""
    order = []
    kinds = {}
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2])
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
    return order, kinds, limits


def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


class Grid:
    """Supply shapes of one net, looked up by layer and place."""

    def __init__(self, path, net, order):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_list = []
        self.pads = []
        for line in Path(path).read_text().splitlines():
            kind, name, layer, *values = line.split()
            if name != net:
                continue
            if kind == "wire":
                box = tuple(map(float, values))
                for key in bins(*box):
                    self.wires[layer][key].append(box)
            elif kind == "via":
                box = tuple(map(float, values[:4]))
                index = len(self.via_list)
                self.via_list.append((layer, box, int(values[4])))
                for key in bins(*box):
                    self.vias[layer][key].append(index)
                # The via's metal ends carry current too
                position = order.index(layer)
                for metal in (order[position - 1], order[position + 1]):
                    for key in bins(*box):
                        self.wires[metal][key].append(box)
            elif kind == "pad":
                self.pads.append((layer, tuple(map(float, values[:4])), values[4]))

    def width(self, layer, x0, y0, x1, y1):
        """Width across the piece of the metal that holds both its ends.

        Overlapping shapes are at least as wide as the widest of them. A piece
        can also run from one shape into an abutting one, such as from a pad
        ring cell into its neighbour, so each end is looked up alone and the
        narrower end counts.
        """
        horizontal = abs(y1 - y0) < TOLERANCE
        widths = []
        for x, y in ((x0, y0), (x1, y1)):
            found = [box[3] - box[1] if horizontal else box[2] - box[0]
                     for box in self.wires[layer].get((int(x // BIN), int(y // BIN)), [])
                     if inside(box, x, y)]
            if not found:
                return None
            widths.append(max(found))
        return min(widths)

    def via(self, layer, x, y):
        for index in self.vias[layer].get((int(x // BIN), int(y // BIN)), []):
            if inside(self.via_list[index][1], x, y):
                return index
        return None

    def via_between(self, layer, x0, y0, x1, y1):
        """The via that the piece's span meets, where it has one end on neither.

        The solver may put the nodes of a via between two wide stripes at
        points of each stripe beside the via array; the via that joins them
        then lies in the box spanned by the two nodes.
        """
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        met = set()
        for key in bins(*span):
            for index in self.vias[layer].get(key, []):
                box = self.via_list[index][1]
                if (box[0] - TOLERANCE <= span[2] and span[0] <= box[2] + TOLERANCE
                        and box[1] - TOLERANCE <= span[3] and span[1] <= box[3] + TOLERANCE):
                    met.add(index)
        return met.pop() if len(met) == 1 else None


def check_level(level, current_dir, shapes, nets, order, kinds, limits, pad_rating_ma):
    for net in nets:
        current_file = Path(current_dir) / f"{net}.current.csv"
        if not current_file.is_file():
            fail(f"no sign-off power results: {current_file} is missing, so a whole sign-off of {level} has not run")
        grid = Grid(shapes, net, order)
        worst = {}
        over = defaultdict(int)
        unmatched = 0
        via_current = defaultdict(float)
        pad_current = defaultdict(float)

        with open(current_file, newline="") as handle:
            reader = csv.reader(handle)
            header = [column.strip() for column in next(reader)]
            if header != CURRENT_COLUMNS:
                fail(f"{current_file} has columns {header}, not {CURRENT_COLUMNS}")
            for row in reader:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
                amperes = abs(float(amperes))

                # Sum the current that crosses into each supply pad with its
                # bond pad. The feed inside them lies on no grid shape and is
                # held to the pad's rating alone.
                feeds_pad = False
                for index, (_, box, _) in enumerate(grid.pads):
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        pad_current[index] += amperes
                    feeds_pad |= inside(box, x0, y0) or inside(box, x1, y1)

                # Wire pieces, in mA per um of width
                if layer0 == layer1:
                    if abs(x1 - x0) < TOLERANCE and abs(y1 - y0) < TOLERANCE:
                        continue
                    width = grid.width(layer0, x0, y0, x1, y1)
                    if width is None and feeds_pad:
                        continue
                    if width is None:
                        unmatched += 1
                        continue
                    ratio = amperes * 1000.0 / width / limits[layer0]
                    if layer0 not in worst or ratio > worst[layer0][0]:
                        worst[layer0] = (ratio, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide")
                    over[layer0] += ratio > 1.0
                    continue

                # Via pieces, summed over each via and then taken per cut
                low, high = sorted((order.index(layer0), order.index(layer1)))
                cut = next((order[i] for i in range(low + 1, high) if kinds[order[i]] == "CUT"), None)
                # A piece may start off the via, on a cell's supply pin, and
                # end on the via's other metal: look the via up at both ends
                index = None
                if cut:
                    index = grid.via(cut, x0, y0)
                    if index is None:
                        index = grid.via(cut, x1, y1)
                    if index is None:
                        index = grid.via_between(cut, x0, y0, x1, y1)
                if index is None:
                    unmatched += 1
                    continue
                via_current[index] += amperes

        for index, amperes in via_current.items():
            cut, box, cuts = grid.via_list[index]
            ratio = amperes * 1000.0 / cuts / limits[cut]
            if cut not in worst or ratio > worst[cut][0]:
                worst[cut] = (ratio, f"at ({box[0]:.2f}, {box[1]:.2f}), {cuts} cuts")
            over[cut] += ratio > 1.0

        # Report each layer's worst piece against its limit
        print(f"{level} {net}: {current_file}")
        for layer in order:
            if layer in worst:
                ratio, where = worst[layer]
                unit = "mA per cut" if kinds[layer] == "CUT" else "mA/um"
                print(f"  {layer:10s} {100 * ratio:7.1f}% of {limits[layer]:g} {unit}, {over[layer]} over, worst {where}")
                if over[layer]:
                    failures.append(f"{level} {net} {layer}: {over[layer]} pieces over the limit")
        for index, (_, box, master) in enumerate(grid.pads):
            milliamperes = pad_current[index] * 1000.0
            print(f"  pad {master} at ({box[0]:.0f}, {box[1]:.0f}): {milliamperes:.2f} mA of {pad_rating_ma:g} mA")
            if milliamperes > pad_rating_ma:
                failures.append(f"{level} {net} pad at ({box[0]:.0f}, {box[1]:.0f}) over its rating")
        if unmatched:
            print(f"  {unmatched} pieces lie on no supply shape of the layout")
            failures.append(f"{level} {net}: {unmatched} pieces not matched to the layout")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "IR_DIR", "SHAPES"), required=True,
                    help="a level, the folder of its sign-off power results and its grid shapes")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--pad-rating-ma", type=float, required=True)
args = parser.parse_args()

layer_order, layer_kinds, layer_limits = read_lef_limits(args.lef)
for name, ir_dir, shape_file in args.level:
    if not Path(ir_dir).is_dir():
        fail(f"no sign-off power results for {name}: {ir_dir} is missing, so a whole sign-off has not run")
    if not Path(shape_file).is_file():
        fail(f"missing {shape_file}")
    check_level(name, ir_dir, shape_file, args.nets, layer_order, layer_kinds, layer_limits, args.pad_rating_ma)

if failures:
    for failure in failures:
        print(f"CURRENT FAIL: {failure}")
    sys.exit(1)
print("CURRENT PASS")
