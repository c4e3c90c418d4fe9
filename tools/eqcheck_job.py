#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import os
import re
import shutil
import sys


def remove_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    match = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    body = match.group(0)
    for port in ports:
        header_end = body.index(";")
        header = body[:header_end]
        header, count = re.subn(r",\s*\\?%s\b\s*(?=[,)])" % re.escape(port), "", header)
        if count == 0:
            header, count = re.subn(r"(?<=\()\s*\\?%s\b\s*,?" % re.escape(port), "", header)
        if count == 0:
            sys.exit(f"eqcheck_job: port {port} is not in the header of {top}")
        body = header + body[header_end:]
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\b)" % re.escape(port), r"wire\1", body)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {top}")
    return text[:match.start()] + body + text[match.end():]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="real folder in which eqcheck runs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, used as hints")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Copy the inputs one folder below the work folder, as eqcheck asks
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = remove_output_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Write the job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    # Several clocks: the control rule can't judge crossings, which the sign-off crossing check covers
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck job written: {work}/job.yaml")


if __name__ == "__main__":
    main()
