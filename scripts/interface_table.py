"""Budget table of the pad ring's interfaces from flat chip timing.

Reads the interface slacks that scripts/flat_timing.tcl writes for each mode
and corner (make flat-timing) and writes a reStructuredText table that sets
each interface's flat slack beside the slack that its budget plans. An
interface is met where its flat slack is zero or more. The run fails on a
missing file, an unparsed line, a mode or corner without figures, or a
budgeted check that has no path or a negative slack.
"""

import argparse
import csv
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CORNERS = (SLOW, FAST)
MODES = ("func", "shift")

# Planned slack in ns of each budget (interface, mode, check, corner), from
# the pad ring description, section Pad-to-register budgets
BUDGETS = {
    ("sample_bus", "func", "setup", SLOW): 6.82,
    ("sample_bus", "func", "hold", FAST): 0.66,
    ("sample_bus", "func", "hold", SLOW): 0.40,
    ("spi_inputs", "func", "setup", SLOW): 28.11,
    ("spi_inputs", "func", "hold", FAST): 0.18,
    ("spi_inputs", "func", "hold", SLOW): 0.51,
    ("spi_output", "func", "setup", SLOW): 18.21,
    ("spi_output", "func", "hold", FAST): 2.12,
    ("spi_output", "func", "hold", SLOW): 5.41,
    ("irq_status", "func", "setup", SLOW): 14.19,
    ("scan_inputs", "shift", "setup", SLOW): 27.90,
    ("scan_inputs", "shift", "hold", FAST): 0.16,
    ("scan_inputs", "shift", "hold", SLOW): 0.42,
    ("scan_enable", "shift", "setup", SLOW): 27.90,
    ("scan_enable", "shift", "hold", FAST): 0.16,
    ("scan_enable", "shift", "hold", SLOW): 0.42,
    ("scan_outputs", "shift", "setup", SLOW): 21.63,
    ("scan_outputs", "shift", "hold", FAST): 2.83,
    ("scan_outputs", "shift", "hold", SLOW): 6.84,
}

NAMES = {
    "sample_bus": "sample bus (samp_i, samp_q, samp_ovf)",
    "spi_inputs": "SPI inputs (spi_mosi, spi_cs_n)",
    "spi_output": "SPI output (spi_miso)",
    "irq_status": "interrupt and status (irq, status)",
    "scan_inputs": "scan inputs (scan_in)",
    "scan_enable": "scan enable (scan_en)",
    "scan_outputs": "scan outputs (scan_out)",
}

COLUMNS = ["interface", "mode", "corner", "check", "slack_ns", "paths"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(folder):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}.{corner}.interfaces.csv"
            if not path.is_file():
                fail(f"{path} is missing: run make flat-timing")
            with open(path, newline="") as handle:
                rows = list(csv.reader(handle))
            if not rows or rows[0] != COLUMNS:
                fail(f"{path} does not start with {','.join(COLUMNS)}")
            if len(rows) == 1:
                fail(f"{path} holds no interface")
            for row in rows[1:]:
                if len(row) != len(COLUMNS) or row[1] != mode or row[2] != corner or row[3] not in ("setup", "hold"):
                    fail(f"{path}: cannot read {row}")
                name, _, _, check, slack, paths = row
                if name not in NAMES:
                    fail(f"{path}: unknown interface {name}")
                try:
                    slacks[(name, mode, check, corner)] = (None if slack == "none" else float(slack), int(paths))
                except ValueError:
                    fail(f"{path}: cannot read {row}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder of make flat-timing's results")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--run", required=True, help="the run that made the figures, named in the table's heading")
    args = parser.parse_args()

    slacks = read(args.folder)
    failures = []
    rows = []
    for name in NAMES:
        for mode in MODES:
            for check, corner in (("setup", SLOW), ("hold", FAST), ("hold", SLOW), ("setup", FAST)):
                key = (name, mode, check, corner)
                if key not in slacks:
                    fail(f"no figure for {name}, {mode}, {check}, {corner}")
                slack, paths = slacks[key]
                budget = BUDGETS.get(key)
                if slack is None and budget is None:
                    continue
                if slack is None:
                    verdict = "not timed"
                    failures.append(f"{name} {mode} {check} {corner}: budgeted, but no path is timed")
                elif slack < 0:
                    verdict = "MISSED"
                    failures.append(f"{name} {mode} {check} {corner}: slack {slack:.3f} ns")
                else:
                    verdict = "met" if budget is not None else "met, no budget"
                corner_name = "slow" if corner == SLOW else "fast"
                rows.append((NAMES[name], mode, f"{check}, {corner_name}",
                             "" if budget is None else f"{budget:.2f}",
                             "" if slack is None else f"{slack:.3f}", str(paths), verdict))

    header = ("interface", "mode", "check", "budget (ns)", "flat (ns)", "paths", "result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        ".. Generated by scripts/interface_table.py from the results of make flat-timing; do not edit.",
        "",
        f"Flat slack of each interface ({args.run})",
        "-" * len(f"Flat slack of each interface ({args.run})"),
        "",
        "Worst slack from the pads to the first registers, or from the last registers",
        "to the pads, in flat timing of the routed chip with the lanes' and the top's",
        "extracted parasitics. The budget column is the slack that the budget plans;",
        "an interface is met where its flat slack is zero or more. Rows without a",
        "budget are timed by the constraints all the same. A port held by case",
        "analysis in a mode has no path there and no row.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    if failures:
        lines += ["Missed:", ""] + [f"- {failure}" for failure in failures] + [""]
    Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}: {len(rows)} rows, {len(failures)} missed")
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
