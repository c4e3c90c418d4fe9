"""Count the markers of the stricter antenna deck's report and fail on any.

The report is a KLayout marker database. Its markers carry no ratio, so the
allowance of a ratio up to 220 against the limit of 200 cannot be applied
here, and every marker fails. The run also fails on a missing or unreadable
report, or on one without the deck's antenna rules.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="marker database (.lyrdb) of the stricter antenna deck")
args = parser.parse_args()

path = Path(args.report)
if not path.is_file():
    fail(f"{path} is missing")
try:
    root = ElementTree.parse(path).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot read {path}: {error}")

rules = [category.findtext("name", "") for category in root.iter("category")]
if not any(rule.startswith("Ant.") for rule in rules):
    fail(f"{path} names no antenna rule, so the deck did not run to its end")
items = root.find("items")
if items is None:
    fail(f"{path} has no list of markers")

markers = Counter()
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    markers[category] += 1
print(f"antenna rules checked: {len([rule for rule in rules if rule.startswith('Ant.')])}")
for category, count in sorted(markers.items()):
    print(f"  {category}: {count} markers")
total = sum(markers.values())
if total:
    fail(f"{total} markers in {path}")
print(f"ANTENNA PASS: no marker in {path}")
