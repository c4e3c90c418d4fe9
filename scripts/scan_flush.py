"""Scan flush set-up and verdict."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")))
KIT_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              KIT / "sg13g2_io/verilog/sg13g2_io.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
LANE = "trk_lane"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def cell_counts(text):
    counts = {}
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return counts


def lef_pins(names):
    """Give each named LEF macro's pins with their directions."""
    pins = {}
    for lef in sorted(PLATFORM.glob("lef/*.lef")):
        macro = None
        pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
                if macro:
                    pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "inout"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1].lower()
            elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return pins


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lane_text = read(args.lane)
    top_text = read(args.top) if args.top else ""
    for path in KIT_MODELS:
        if not path.is_file():
            fail(f"missing {path}")

    # Count the scan flops of every level
    lane_cells = cell_counts(lane_text)
    lane_flops = sum(count for master, count in lane_cells.items() if SCAN_FLOP.match(master))
    flops = lane_flops
    used = set(lane_cells)
    if args.top:
        top_cells = cell_counts(top_text)
        lanes = top_cells.get(LANE, 0)
        top_flops = sum(count for master, count in top_cells.items() if SCAN_FLOP.match(master))
        if lanes == 0:
            fail(f"{args.top} holds no {LANE}")
        flops = top_flops + lanes * lane_flops
        used |= set(top_cells) - {LANE}
        print(f"scan flops: {top_flops} in the top, {lane_flops} in each of {lanes} lanes, {flops} in all")
    else:
        print(f"scan flops: {lane_flops} in the lane")
    if lane_flops == 0:
        fail(f"{args.lane} holds no scan flops")

    # Give cells that the kit models leave out, such as bond pads, an empty
    # module, provided that they have no outputs
    defined = set()
    for path in KIT_MODELS:
        defined |= set(MODULE.findall(path.read_text(errors="replace")))
    missing = sorted(used - defined)
    pins = lef_pins(set(missing))
    stubs = []
    for master in missing:
        if master not in pins:
            fail(f"no model and no LEF for {master}")
        if any(direction == "output" for direction in pins[master].values()):
            fail(f"no model for {master}, which has outputs")
        ports = ", ".join(f"input {name}" for name in pins[master])
        stubs.append(f"module {master} ({ports});\nendmodule\n")
        print(f"empty model for {master}")
    (out / "stubs.v").write_text("\n".join(stubs))

    sources = [str(path) for path in KIT_MODELS] + [str(out / "stubs.v")]
    sources += [args.lane] + ([args.top] if args.top else [])
    (out / "sources").write_text(" ".join(sources) + "\n")
    (out / "plusargs").write_text(f"+flops={flops}\n")
    print(f"scan flush prepared in {out}")


def judge(args):
    text = read(args.log)
    for line in text.splitlines():
        if re.match(r"scan (chain|flops)", line):
            print(line)
    if "SCAN FAIL" in text or "SCAN PASS" not in text:
        fail(f"see {args.log}")
    print(next(line for line in text.splitlines() if "SCAN PASS" in line))


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
setup = commands.add_parser("prepare")
setup.add_argument("--lane", required=True, help="lane netlist")
setup.add_argument("--top", help="chip netlist, whose lanes take the lane netlist")
setup.add_argument("--out", required=True)
verdict = commands.add_parser("judge")
verdict.add_argument("--log", required=True)
arguments = parser.parse_args()
{"prepare": prepare, "judge": judge}[arguments.command](arguments)
