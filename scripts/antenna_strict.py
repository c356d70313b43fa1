#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : strict antenna deck and its report count
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# The kit's deck lets any diffusion on a net, a driver joined only on a
# higher metal included, relax the ratio. This copy relaxes it only for a
# diode of over 0.16 um2 on the net itself, which the nets across a hardened
# block's edge need.
EDITS = [
    (re.compile(r"^\s*script_dir = .*$", re.M), None),
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\) / area"), "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def deck(options):
    kit = Path(options.kit)
    text = kit.read_text()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{kit.parent}'"
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            sys.exit(f"ANTENNA FAIL: '{pattern.pattern}' found {count} times in {kit}, expected once")
    Path(options.out).write_text(text)
    return 0


def count(options):
    try:
        root = ElementTree.parse(options.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL {options.level}: report unreadable ({error})")
        return 1
    items = root.find("items")
    if items is None or root.find("categories") is None:
        print(f"ANTENNA FAIL {options.level}: report without items or categories")
        return 1
    if root.findtext("top-cell") != options.level:
        print(f"ANTENNA FAIL {options.level}: report of cell {root.findtext('top-cell')}")
        return 1
    rules = Counter(item.findtext("category", "").strip("'") for item in items)
    if not rules:
        print(f"ANTENNA PASS {options.level}: no gate over its ratio")
        return 0
    listed = ", ".join(f"{rule} {number}" for rule, number in sorted(rules.items()))
    print(f"ANTENNA FAIL {options.level}: {sum(rules.values())} shapes over the ratio ({listed})")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("deck")
    make.add_argument("kit")
    make.add_argument("out")
    make.set_defaults(run=deck)
    tally = commands.add_parser("count")
    tally.add_argument("report")
    tally.add_argument("--level", required=True)
    tally.set_defaults(run=count)
    options = parser.parse_args()
    return options.run(options)


if __name__ == "__main__":
    sys.exit(main())
