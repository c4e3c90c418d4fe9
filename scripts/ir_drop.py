"""Static IR drop summed over the levels."""

import argparse
import csv
import sys
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def worst_drop(path, ground, supply):
    """Give the worst drop on a rail in volts and the pin that sees it."""
    if not path.is_file():
        fail(f"no sign-off power results: {path} is missing, so a whole sign-off has not run")
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader)]
        if header != VOLTAGE_COLUMNS:
            fail(f"{path} has columns {header}, not {VOLTAGE_COLUMNS}")
        for instance, terminal, _, _, _, volts in reader:
            drop = float(volts) if ground else supply - float(volts)
            if worst is None or drop > worst[0]:
                worst = (drop, f"{instance}/{terminal}")
    if worst is None:
        fail(f"{path} holds no pins")
    return worst


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "IR_DIR", "BUDGET_PCT"), required=True,
                    help="a level, the folder of its sign-off power results and its share of the limit")
parser.add_argument("--power", nargs="+", default=["VDD"], help="supply nets")
parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground nets")
parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power corner")
parser.add_argument("--limit-pct", type=float, required=True, help="limit on the summed drop of each rail")
args = parser.parse_args()

for name, ir_dir, _ in args.level:
    if not Path(ir_dir).is_dir():
        fail(f"no sign-off power results for {name}: {ir_dir} is missing, so a whole sign-off has not run")

# Add the worst drop of each level on every rail
failures = []
print(f"{'rail':6s} {'level':10s} {'drop mV':>8s} {'% of supply':>12s} {'budget':>7s}  pin")
for net in args.power + args.ground:
    total = 0.0
    for name, ir_dir, budget in args.level:
        drop, pin = worst_drop(Path(ir_dir) / f"{net}.voltage.csv", net in args.ground, args.supply)
        total += drop
        print(f"{net:6s} {name:10s} {1000 * drop:8.2f} {100 * drop / args.supply:11.2f}% {float(budget):6.1f}%  {pin}")
    percent = 100 * total / args.supply
    print(f"{net:6s} {'sum':10s} {1000 * total:8.2f} {percent:11.2f}% {args.limit_pct:6.1f}%")
    if percent > args.limit_pct:
        failures.append(f"{net} drops {percent:.2f}% over the levels, above {args.limit_pct:g}%")

for failure in failures:
    print(f"IR FAIL: {failure}")
if failures:
    sys.exit(1)
print("IR PASS")
