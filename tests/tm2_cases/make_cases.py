"""Write small GDS cases for scripts/tm2_wide_space.py.

Each case is a cell named top with TopMetal2 (134/0) lines, named by the
verdict that the rule TM2.bR asks for:

  fail_rings.gds    two 10 um lines 4.0 um apart over 100 um, as the core
                    rings of release 2.1 were
  fail_beside.gds   a 4 um line 4.9 um beside a 10 um line over 60 um
  pass_rings.gds    two 10 um lines 5.0 um apart over 100 um
  pass_narrow.gds   two 4 um lines 4.0 um apart over 100 um, neither wide
  pass_short.gds    two 10 um lines 4.0 um apart over 50 um, a run of not
                    more than 50 um
"""

import sys
from pathlib import Path

import klayout.db as db

CASES = {
    "fail_rings": [(0, 0, 100, 10), (0, 14, 100, 24)],
    "fail_beside": [(0, 0, 60, 10), (0, 14.9, 60, 18.9)],
    "pass_rings": [(0, 0, 100, 10), (0, 15, 100, 25)],
    "pass_narrow": [(0, 0, 100, 4), (0, 8, 100, 12)],
    "pass_short": [(0, 0, 50, 10), (0, 14, 50, 24)],
}

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, boxes in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    metal = layout.layer(134, 0)
    for box in boxes:
        top.shapes(metal).insert(db.DBox(*box))
    layout.write(str(folder / f"{name}.gds"))
    print(f"wrote {folder / name}.gds")
