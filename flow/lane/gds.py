"""Lane GDS from the final DEF and the kit's cell layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = args.platform

    # Load the cell layouts that the instances will point at
    cells = db.Layout()
    cells.read(f"{platform}/gds/sg13g2_stdcell.gds")
    print(f"cell layouts: {cells.cells()} from sg13g2_stdcell.gds")

    # Read the DEF with the kit's layer map. Net and port shapes go on the
    # drawing datatype, port shapes also on the pin datatype with their label.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = f"{platform}/sg13g2.map"
    config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [cells]
    config.dbu = cells.dbu

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.def_file}")

    # Stop on an instance whose cell has no layout, since the GDS would lack it
    missing = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_ghost_cell() or layout.cell(index).bbox().empty()
    )
    if missing:
        sys.exit(f"FAIL: {len(missing)} cells without layout: {' '.join(missing[:20])}")

    # Stop on a port without a pin shape
    pin_layers = [info for info in layout.layer_infos() if info.datatype == 2]
    pin_shapes = sum(top.shapes(layout.layer(info)).size() for info in pin_layers)
    labels = sum(
        1
        for info in layout.layer_infos()
        if info.datatype == 25
        for shape in top.shapes(layout.layer(info)).each()
        if shape.is_text()
    )
    print(f"ports: {pin_shapes} pin shapes, {labels} labels")
    if pin_shapes == 0 or labels == 0:
        sys.exit("FAIL: the ports have no pin shapes or labels")

    # Leave the timestamps out, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"instances: {top.child_instances()}, cells used: {len(list(top.each_child_cell()))}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
