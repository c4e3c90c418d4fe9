# Second metal fill pass on the chip GDS, after the kit's fill.
#
# The kit's fill places 4 x 4 um and 1 x 1 um squares 2 um apart on a fixed
# grid. Over the lanes the routing leaves few gaps that wide, so the 800 um
# windows over the lane column stay under the 25% Metal2 to Metal5 coverage
# rule (MFil.h). This pass fills what is left with 1 x 1 um squares, fitted to
# each gap, at the rules' spacing: 0.42 um to wires and to earlier fill
# (MFil.c), at least 0.42 um between squares (MFil.b), 1 um to TRANS
# (MFil.d), and nothing over the layers' no-fill and slit markers. The
# squares' pitch is set per layer, so that the global density stays inside
# its 35 to 60% window (Mn.j, Mn.k).
#
#   fill_topup.py fill INPUT TOP LAYER PITCH OUTPUT
#       fills one Metal layer and writes the squares alone, as instances of
#       one cell under a top cell of the same name
#   fill_topup.py merge INPUT OUTPUT FILL...
#       merges the layers' squares into the chip
#
# Each layer takes a few minutes on one core, so the layers run side by side.

import os
import sys
import time

import klayout.db as db


# GDS layer numbers of Metal1 to Metal5
METAL = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

SQUARE = 1.0         # MFil.a1: smallest filler width
SPACING = 0.42       # MFil.b and MFil.c
TRANS_SPACING = 1.0  # MFil.d
ROUNDS = 3
DRAWING_GRID = 0.005  # every feature on the 5 nm grid


def fill(source, top_name, level, pitch, output):
    if pitch < SQUARE + SPACING:
        sys.exit(f"FAIL: a pitch of {pitch} um leaves less than {SPACING} um between squares")
    if abs(pitch / DRAWING_GRID - round(pitch / DRAWING_GRID)) > 1e-6:
        sys.exit(f"FAIL: a pitch of {pitch} um is off the {DRAWING_GRID} um grid")
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL: no cell {top_name} in {source}")
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # Fill only inside the seal ring, as the kit's fill does
    inside = shapes(*EDGE_SEAL).merged().holes().merged()
    if inside.is_empty():
        sys.exit(f"FAIL: {source} has no seal ring around an inside (layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]})")

    started = time.time()
    gds_layer = METAL[level]
    taken = (shapes(gds_layer, DRAWING) + shapes(gds_layer, PIN) + shapes(gds_layer, FILLER)).merged()
    keepout = taken.sized(um(SPACING))
    # A slanted edge (the pad ring's corners) loses up to a few nm of its
    # distance when a square moves to the grid: keep one grid step more there
    keepout += taken.non_rectilinear().sized(um(SPACING + DRAWING_GRID))
    keepout += shapes(*TRANS).sized(um(TRANS_SPACING)) + shapes(*NO_METAL_FILLER)
    keepout += shapes(gds_layer, NOFILL) + shapes(gds_layer, SLIT)
    free = inside - keepout.merged()

    # Place squares round by round. fill_region fits a grid of squares into
    # each gap, with the grid's origin chosen for the gap; the squares are
    # then moved to the 5 nm drawing grid. Wires and earlier fill lie on that
    # grid, and so do 0.42 um and the 1.42 um pitch, so rounding keeps every
    # distance at 0.42 um or more. Each round's squares, with their spacing,
    # come off the gaps before the next round.
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_square = scratch.create_cell("square")
    box = db.Box(0, 0, um(SQUARE), um(SQUARE))
    scratch_square.shapes(scratch.layer(gds_layer, FILLER)).insert(box)
    step = um(pitch)
    grid = um(DRAWING_GRID)
    squares = db.Region()
    remaining = free
    for _ in range(ROUNDS):
        holder = scratch.create_cell("round")
        holder.fill_region(remaining, scratch_square.cell_index(), box,
                           db.Vector(step, 0), db.Vector(0, step), None)
        placed = db.Region()
        for instance in holder.each_inst():
            for trans in instance.cell_inst.each_trans():
                x = int(round(trans.disp.x / grid)) * grid
                y = int(round(trans.disp.y / grid)) * grid
                placed.insert(box.moved(db.Vector(x, y)))
        holder.delete()
        if placed.is_empty():
            break
        squares += placed
        remaining = remaining - placed.sized(um(SPACING))

    # Squares that gaps of one round put closer than 0.42 um to each other
    # come out, both of each pair
    squares.merged_semantics = False
    close = squares.space_check(um(SPACING), False, db.Metrics.Euclidian)
    dropped = squares.interacting(close.polygons(1))
    squares = squares - dropped
    squares.merged_semantics = False

    # The squares go into a layout of their own, under a top cell named as
    # the chip's, so that the merge adds them to the chip's top cell
    result = db.Layout()
    result.dbu = dbu
    result_top = result.create_cell(top_name)
    cell = result.create_cell(f"topup_fill_m{level}")
    cell.shapes(result.layer(gds_layer, FILLER)).insert(squares)
    result_top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    result.write(output)
    print(f"Metal{level}: {squares.count()} squares, {squares.area() * dbu * dbu:.0f} um2 of fill at a "
          f"{pitch} um pitch, {dropped.count()} squares dropped for spacing "
          f"({time.time() - started:.0f} s), in {output}", flush=True)


def merge(source, output, fills):
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    for path in fills:
        layout.read(path)
    if [cell.name for cell in layout.top_cells()] != tops:
        sys.exit(f"FAIL: the fill files brought other top cells: {[cell.name for cell in layout.top_cells()]}")

    # Leave the timestamps out, so that the same inputs give the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"wrote {output} with {len(fills)} fill layers")


if len(sys.argv) == 7 and sys.argv[1] == "fill":
    fill(sys.argv[2], sys.argv[3], int(sys.argv[4]), float(sys.argv[5]), sys.argv[6])
elif len(sys.argv) >= 4 and sys.argv[1] == "merge":
    merge(sys.argv[2], sys.argv[3], sys.argv[4:])
else:
    sys.exit("usage: fill_topup.py fill INPUT TOP LAYER PITCH OUTPUT | merge INPUT OUTPUT FILL...")
