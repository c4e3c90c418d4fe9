"""Unit bench mismatches against a known-miss list or a reference run."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MISMATCH = re.compile(r"^MISMATCH (\S+) ")
SUMMARY = re.compile(r"^(\d+) mismatches: ")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b(.*)")
COMPLETED = re.compile(r"^BENCH FAIL (\d+) mismatches, first at \S+$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Run:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            fail(f"missing log {path}")
        self.path = path
        self.lines = []
        self.steps = []
        self.summary = None
        self.verdict = None
        for line in path.read_text(errors="replace").splitlines():
            match = MISMATCH.match(line)
            if match:
                self.lines.append(line)
                self.steps.append(match.group(1))
            match = SUMMARY.match(line)
            if match:
                self.summary = int(match.group(1))
            if VERDICT.match(line):
                self.verdict = line.strip()

    # A run that reached its end and failed on mismatches alone
    def completed(self):
        match = COMPLETED.match(self.verdict or "")
        return bool(match) and self.summary == len(self.lines) == int(match.group(1))


def read_list(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing list {path}")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            fail(f"{path} line {number}: expected a step, a key and a reason")
        if any(step == fields[0] for step, _, _ in entries):
            fail(f"{path} line {number}: {fields[0]} listed twice")
        entries.append(tuple(fields))
    if not entries:
        fail(f"{path} lists no step")
    return entries


def known(args):
    entries = read_list(args.list)
    run = Run(args.log)
    if run.verdict is None:
        fail(f"{run.path} has no verdict")
    if run.verdict.startswith("BENCH PASS"):
        fail(f"the bench passes, so the listed misses no longer fail: take them off {args.list}")
    if not run.completed():
        fail(f"the bench did not reach its end: {run.verdict}")
    if not run.lines:
        fail("BENCH FAIL with no mismatch")

    # Match every mismatch with a listed step
    hits = {step: 0 for step, _, _ in entries}
    unlisted = []
    for step in run.steps:
        listed = [entry for entry in hits if fnmatch.fnmatchcase(step, entry)]
        if not listed:
            unlisted.append(step)
        for entry in listed:
            hits[entry] += 1
    unhit = [entry for entry, count in hits.items() if not count]
    keys = sorted({key for _, key, _ in entries})
    hit_count = sum(1 for count in hits.values() if count)
    print(f"{len(run.lines)} mismatches, {len(run.lines) - len(unlisted)} at listed steps; "
          f"{hit_count} of {len(entries)} listed steps hit ({', '.join(keys)})")
    for step in unlisted[:args.show]:
        print(f"unlisted: {step}")
    for entry in unhit[:args.show]:
        print(f"listed, not failing: {entry}")
    if unlisted:
        fail(f"{len(unlisted)} mismatches at steps that are not listed, first at {unlisted[0]}")
    if unhit:
        fail(f"{len(unhit)} listed steps no longer fail, take them off {args.list}")
    print("KNOWN MISSES PASS")


def caught(args):
    base = Run(args.base)
    run = Run(args.log)
    if base.verdict is None:
        fail(f"{base.path} has no verdict")
    seen = set(base.lines)
    new = [line for line in run.lines if line not in seen]
    if new:
        print(f"caught at {MISMATCH.match(new[0]).group(1)}, {len(new)} new mismatches")
        return
    if run.verdict and run.verdict.startswith("BENCH FAIL") and not run.completed() and run.verdict != base.verdict:
        print(f"caught: {run.verdict.removeprefix('BENCH FAIL ')}")
        return
    print(f"NOT CAUGHT, {run.verdict or 'no verdict'}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("known", help="every mismatch at a listed step, every listed step failing")
    check.add_argument("--list", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--show", type=int, default=10)
    compare = commands.add_parser("caught", help="a mismatch or stop that the reference run does not have")
    compare.add_argument("--base", required=True)
    compare.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "known":
        known(args)
    else:
        caught(args)


if __name__ == "__main__":
    main()
