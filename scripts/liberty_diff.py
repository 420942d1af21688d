#!/usr/bin/env python3
"""Largest change of each kind of table between two timing models of the same block."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

token = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?|[A-Za-z_][\w\[\]\.]*|\S")


def tables(path):
    """Yield (pin, timing kind, table name, values) in file order."""
    pin = kind = None
    text = open(path).read()
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)|timing_type\s*:\s*"?(\w+)"?|'
                             r'(\w+)\s*\([^)]*\)\s*\{\s*(?:index_1[^;]*;\s*)?(?:index_2[^;]*;\s*)?values\s*\(([^)]*)\)',
                             text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            kind = match.group(2)
        elif match.group(3):
            values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(4))]
            yield pin, kind, match.group(3), values


before = list(tables(args.before))
after = list(tables(args.after))
if [entry[:3] for entry in before] != [entry[:3] for entry in after]:
    raise SystemExit("the two models differ in their pins or arcs")
worst = {}
for (pin, kind, name, old), (_, _, _, new) in zip(before, after):
    for a, b in zip(old, new):
        key = (kind or "", name)
        change = b - a
        if key not in worst or abs(change) > abs(worst[key][0]):
            worst[key] = (change, pin, a, b)
print(f"{'timing type':24} {'table':22} {'largest change':>15}  pin")
for (kind, name), (change, pin, a, b) in sorted(worst.items()):
    print(f"{kind:24} {name:22} {change:>+15.4f}  {pin} ({a:g} to {b:g})")
