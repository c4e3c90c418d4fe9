"""Chip utilization over all levels."""

import argparse
import sys
from pathlib import Path


def read_areas(path):
    if not Path(path).is_file():
        print(f"UTILIZATION FAIL: missing {path}")
        sys.exit(1)
    areas = {"macros": {}}
    for line in Path(path).read_text().splitlines():
        key, *values = line.split()
        if key == "macro":
            areas["macros"][values[0]] = (int(values[1]), float(values[2]))
        else:
            areas[key] = float(values[0])
    return areas


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("top", help="area summary of the top")
parser.add_argument("blocks", nargs="*", help="area summaries of the hardened blocks")
parser.add_argument("--min", type=float, required=True, help="lowest utilization in percent")
parser.add_argument("--max", type=float, required=True, help="highest utilization in percent")
args = parser.parse_args()

top = read_areas(args.top)
blocks = {Path(path).stem: read_areas(path) for path in args.blocks}

# Count each hardened block by its own cells, other macros by their outline
rows = [("top cells", 1, top["cell_um2"])]
for name, (count, outline) in sorted(top["macros"].items()):
    if name in blocks:
        rows.append((f"{name} cells", count, blocks[name]["cell_um2"]))
    else:
        rows.append((name, count, outline))
missing = sorted(set(blocks) - set(top["macros"]))
if missing:
    print(f"UTILIZATION FAIL: the top places no {', '.join(missing)}")
    sys.exit(1)

total = sum(count * area for _, count, area in rows)
utilization = 100.0 * total / top["core_um2"]
print(f"{'item':34s} {'count':>5s} {'each um2':>12s} {'total um2':>12s}")
for name, count, area in rows:
    print(f"{name:34s} {count:5d} {area:12.0f} {count * area:12.0f}")
print(f"{'all cells and SRAMs':34s} {'':5s} {'':12s} {total:12.0f}")
print(f"{'top core':34s} {'':5s} {'':12s} {top['core_um2']:12.0f}")
print(f"utilization {utilization:.1f}% (window {args.min:g}% to {args.max:g}%)")
if not args.min <= utilization <= args.max:
    print("UTILIZATION FAIL")
    sys.exit(1)
print("UTILIZATION PASS")
