"""Hold a GDS to the kit's rule TM2.bR and fail on any marker.

SG13G2 Layout Rules, section 5.25 TopMetal2, rule TM2.bR: the space beside
a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um,
is at least 5.0 um (not checked within IND regions). It is one of the kit's
recommended rules. The kit's KLayout deck runs it as a separation between
TopMetal2 and its own wide part, which reports no marker on a layout with
two 10 um rings 4 um apart over 1,800 um, so this script measures it
itself: every space or notch of the merged TopMetal2 drawing under 5.0 um
whose edges run parallel for more than 50.0 um, kept where one of its two
edges lies on a part wider than 5.0 um.

Run it with a Python that has the klayout module. It fails on a missing or
unreadable GDS, a missing top cell, a top cell without TopMetal2 shapes,
and on any marker, and prints each marker's centre, gap and run in um.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)  # TopMetal2 drawing
IND = (27, 0)  # inductor marker, inside which the rule does not apply
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2.bR FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("gds")
parser.add_argument("top")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


metal = shapes(*TOPMETAL2)
metal.merge()
if metal.is_empty():
    fail(f"{args.top} in {args.gds} has no TopMetal2 shapes")
metal = metal - shapes(*IND)

half = round(WIDE_UM / 2 / dbu)
wide_edges = metal.sized(-half).sized(half).edges()

space, run = round(SPACE_UM / dbu), round(RUN_UM / dbu) + 1
pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run, None)

markers = []
for pair in pairs.each():
    if all((db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
        continue
    box = pair.bbox()
    gap = pair.distance() * dbu
    parallel = min(pair.first.length(), pair.second.length()) * dbu
    markers.append((box.center().x * dbu, box.center().y * dbu, gap, parallel))

print(f"TopMetal2 of {args.top}: {metal.count()} merged shapes, {pairs.count()} spaces under {SPACE_UM} um "
      f"over a run of more than {RUN_UM} um, {len(markers)} of them beside a line wider than {WIDE_UM} um")
for x, y, gap, parallel in sorted(markers):
    print(f"  TM2.bR at ({x:.2f}, {y:.2f}): {gap:.3f} um over {parallel:.2f} um")
if markers:
    fail(f"{len(markers)} markers in {args.top}")
print(f"TM2.bR PASS: no marker in {args.top}")
