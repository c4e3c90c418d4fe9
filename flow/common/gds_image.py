# Layout picture of a GDS, with the kit's layer colours
#
#   gds_image.py GDS TOP IMAGE WIDTH_PX [--no-fill]
#
# With --no-fill the fill shapes (datatype 22) and the kit's fill cells are
# hidden, so that cells, wires and the grid show.

import os
import sys

import klayout.lay as lay

if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "--no-fill"):
    sys.exit("usage: gds_image.py GDS TOP IMAGE WIDTH_PX [--no-fill]")
gds, top, image, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
hide_fill = len(sys.argv) == 6
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(layer_properties):
    sys.exit(f"FAIL: missing {layer_properties}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
layout = view.cellview(0).layout()
cell = layout.cell(top)
if cell is None:
    sys.exit(f"FAIL: no cell {top} in {gds}")
view.select_cell(cell.cell_index(), 0)
view.max_hier()

if hide_fill:
    shown = 0
    for node in view.each_layer():
        if node.source_datatype == 22:
            node.visible = False
        elif node.visible:
            shown += 1
    print(f"fill hidden, {shown} layers shown")

view.zoom_fit()
box = cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(image, width, height)
print(f"wrote {image} ({width} x {height} px) of {top} in {gds}")
