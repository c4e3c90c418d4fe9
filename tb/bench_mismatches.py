"""Unit bench mismatches against a reference run."""

import argparse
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
        self.summary = None
        self.verdict = None
        for line in path.read_text(errors="replace").splitlines():
            match = MISMATCH.match(line)
            if match:
                self.lines.append(line)
            match = SUMMARY.match(line)
            if match:
                self.summary = int(match.group(1))
            if VERDICT.match(line):
                self.verdict = line.strip()

    # A run that reached its end and failed on mismatches alone
    def completed(self):
        match = COMPLETED.match(self.verdict or "")
        return bool(match) and self.summary == len(self.lines) == int(match.group(1))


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
    compare = commands.add_parser("caught", help="a mismatch or stop that the reference run does not have")
    compare.add_argument("--base", required=True)
    compare.add_argument("--log", required=True)
    args = parser.parse_args()
    caught(args)


if __name__ == "__main__":
    main()
