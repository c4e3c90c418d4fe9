#!/usr/bin/env python3
"""Power of the chip's top by class of cell, by unit and by clock gate.

Reads the instance report of one or more sign-off runs (power/instances.tsv,
one row per instance with its internal, switching, leakage and total power
in watts) and writes reStructuredText tables with one column per run. With
--netlist for the last run, it also gives each clock gate's flip-flops and
the power that they drew in the first run and draw in the last, gate
included. Fails on a missing file, a short row, a number it cannot read, or
a run whose classes do not add up to its total.
"""

import argparse
import collections
import re
import sys

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_length", "split", "hold", "input", "output",
                   "wire", "max_cap", "place", "scan_en_hold")
CLASSES = ["scan flip-flops", "other flip-flops", "clock gates", "clock tree buffers", "SRAMs",
           "repair buffers", "other logic", "pads", "spare cells"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    """Return {instance: (cell, total watts)} from a sign-off instance report."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                rows[fields[0]] = (fields[1], float(fields[total_column]))
            except ValueError:
                fail(f"{path}:{number}: unreadable power '{fields[total_column]}'")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sg13g2_sdf"):
        return "scan flip-flops"
    if name.startswith(("clkbuf", "clkload", "clock_leaf", "cts")):
        return "clock tree buffers"
    if cell.startswith("sg13g2_dlygate"):
        return "repair buffers"
    if cell.startswith(("sg13g2_df", "sg13g2_dlh", "sg13g2_dll")):
        return "other flip-flops"
    if "gcp" in cell:
        return "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith(("sg13g2_IOPad", "bondpad")):
        return "pads"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "other logic"


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)\.", name)
    return match.group(1) if match else "no unit name"


def breakdown(rows):
    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    unit_flops = collections.Counter()
    for name, (cell, watts) in rows.items():
        kind = cell_class(name, cell)
        classes[kind] += watts
        counts[kind] += 1
        units[unit_of(name)] += watts
        if kind.endswith("flip-flops"):
            unit_flops[unit_of(name)] += 1
    total = sum(watts for _, watts in rows.values())
    if abs(sum(classes.values()) - total) > 1e-9:
        fail("classes do not add up to the total")
    return classes, counts, units, unit_flops, total


def read_gates(netlist):
    """Return {gate bank: set of flip-flop names} from a final Verilog netlist."""
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    gate_nets = {}
    flop_clocks = {}
    buffer_inputs = {}
    for cell, name, body in instance.findall(text):
        name = name.lstrip("\\").strip()
        pins = {key: value.lstrip("\\").strip() for key, value in pin.findall(body)}
        if name.startswith("clock_leaf") and "A" in pins and "X" in pins:
            buffer_inputs[pins["X"]] = pins["A"]
        elif "gcp" in cell:
            if "GCLK" not in pins:
                fail(f"gate {name} has no GCLK connection")
            bank = re.sub(r"\.u_cell(_copy\d+)?$", "", name)
            gate_nets[pins["GCLK"]] = bank
        elif cell.startswith(("sg13g2_sdf", "sg13g2_df")) and "CLK" in pins:
            flop_clocks[name] = pins["CLK"]
    if not gate_nets:
        fail(f"{netlist}: no clock gate")
    # Follow each flip-flop's clock up through the branch and leaf buffers
    banks = collections.defaultdict(set)
    for flop, net in flop_clocks.items():
        for _ in range(4):
            if net in gate_nets or net not in buffer_inputs:
                break
            net = buffer_inputs[net]
        if net in gate_nets:
            banks[gate_nets[net]].add(flop)
    return banks


def read_activity(path):
    """Return {pin: toggle rate} from a sign-off activity file."""
    rates = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                break
            match = line_form.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unreadable line")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity")
    return rates


def register_name(instance):
    """Drop the register kind that synthesis appends ($_DFFE_PN0P_ and the like)."""
    return re.sub(r"\$_\w+_$", "", instance)


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="NAME:INSTANCES",
                        help="a run's name and its power/instances.tsv, first run first")
    parser.add_argument("--lanes-mw", type=float, required=True, help="the lanes' power from the lane sign-off")
    parser.add_argument("--netlist", help="final netlist of the last run, for the table of gates")
    parser.add_argument("--activity", help="the last run's activity/activity.tcl, for each gate's share of clock edges passed")
    parser.add_argument("--out", help="file for the tables, else standard output")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        name, _, path = entry.partition(":")
        if not path:
            fail(f"--run {entry}: give NAME:PATH")
        print(f"reading {path}")
        runs.append((name, read_instances(path)))
    results = [(name, rows, breakdown(rows)) for name, rows in runs]
    names = [name for name, _, _ in results]

    sections = []
    rows = []
    for kind in CLASSES:
        row = [kind]
        for _, _, (classes, counts, _, _, _) in results:
            row += [counts[kind], milliwatts(classes[kind])]
        rows.append(row)
    totals = ["top"]
    chip = ["chip, lanes added"]
    for _, _, (_, counts, _, _, total) in results:
        totals += [sum(counts.values()), milliwatts(total)]
        chip += ["", f"{total * 1e3 + arguments.lanes_mw:.2f}"]
    rows += [totals, chip]
    headings = ["class"] + [label for name in names for label in (f"{name} cells", f"{name} mW")]
    sections.append(table(headings, rows))

    units = sorted({unit for _, _, result in results for unit in result[2]})
    rows = []
    for unit in units:
        row = [unit]
        for _, _, (_, _, unit_power, unit_flops, _) in results:
            row += [unit_flops[unit], milliwatts(unit_power[unit])]
        rows.append(row)
    headings = ["unit"] + [label for name in names for label in (f"{name} flip-flops", f"{name} mW")]
    sections.append(table(headings, rows))

    if arguments.netlist:
        first_rows = {register_name(name): value for name, value in results[0][1].items()}
        last_rows = results[-1][1]
        banks = read_gates(arguments.netlist)
        rates = read_activity(arguments.activity) if arguments.activity else None
        rows = []
        saved_sum = 0.0
        for bank in sorted(banks):
            flops = banks[bank]
            gates = [name for name in last_rows if re.sub(r"\.u_cell(_copy\d+)?$", "", name) == bank
                     and "gcp" in last_rows[name][0]]
            before = sum(first_rows[register_name(flop)][1] for flop in flops if register_name(flop) in first_rows)
            after = sum(last_rows[flop][1] for flop in flops) + sum(last_rows[gate][1] for gate in gates)
            missing = sum(1 for flop in flops if register_name(flop) not in first_rows)
            saved_sum += before - after
            share = ""
            if rates is not None:
                cell = f"{bank}.u_cell"
                if f"{cell}.GCLK" not in rates or not rates.get(f"{cell}.CLK"):
                    fail(f"no activity for {cell}")
                share = f"{100.0 * rates[f'{cell}.GCLK'] / rates[f'{cell}.CLK']:.3f}"
            rows.append([bank, len(flops), len(gates), share, milliwatts(before), milliwatts(after),
                         milliwatts(before - after), missing])
        headings = ["gate", "flip-flops", "copies", "edges passed %", f"{names[0]} mW", f"{names[-1]} mW",
                    "saved mW", f"not in {names[0]}"]
        rows.append(["all gates", sum(len(flops) for flops in banks.values()), "", "", "", "",
                     milliwatts(saved_sum), ""])
        sections.append(table(headings, rows))

    text = "\n\n".join(sections) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"wrote {arguments.out}")
    else:
        print(text)


if __name__ == "__main__":
    main()
