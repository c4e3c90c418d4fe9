# Chip GDS merge

import os
import sys

import klayout.db as db

design = "elbe_trk"
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
lane_views = os.environ["LANE_VIEWS"]
lane_gds = os.environ.get("LANE_GDS", "")
output = os.environ["GDS"]

# Read the routed DEF over the abstracts, with the platform's layer map
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{platform}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{platform}/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    os.path.abspath(f"{lane_views}/trk_lane.lef"),
]
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"read {def_file}: {layout.cells()} cells")

# Empty every cell but the top and the vias, so that the masks come from GDS alone
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the cells' own GDS in their place
gds_files = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{platform}/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{platform}/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds",
    f"{platform}/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds",
]
if lane_gds and os.path.exists(lane_gds):
    gds_files.append(lane_gds)
else:
    print("no lane GDS: trk_lane stays empty in this stream")
for gds in gds_files:
    layout.read(gds)
    print(f"merged {gds}")

# Stop on a placed master that no GDS filled
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
for name in empty:
    print(f"empty master: {name}")
allowed = {"trk_lane"} if not (lane_gds and os.path.exists(lane_gds)) else set()
if set(empty) - allowed:
    sys.exit(f"masters without GDS: {sorted(set(empty) - allowed)}")

# Write the top and what it instantiates
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)
save = db.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
stream.write(output, save)
print(f"wrote {output}: {stream.cells()} cells")
