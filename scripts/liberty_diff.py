#!/usr/bin/env python3
"""Largest change of each kind of table between two timing models of the same block.

A table of the second model is read at the index points of the first, since
the model writer may choose another template for the same arc."""
import argparse
import bisect
import re

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

number = r"-?\d+\.?\d*(?:[eE][-+]?\d+)?"


def numbers(text):
    return [float(value) for value in re.findall(number, text)]


def read(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        indices = [numbers(m) for m in re.findall(r"index_\d\s*\(([^)]*)\)", match.group(2))]
        templates[match.group(1)] = indices
    tables = []
    pin = kind = None
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)|timing_type\s*:\s*"?(\w+)"?|'
                             r'(\w+)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*?values\s*\([^)]*\)[^{}]*?)\}', text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            kind = match.group(2)
        elif match.group(3) and match.group(3) != "lu_table_template":
            body = match.group(5)
            indices = [numbers(m) for m in re.findall(r"index_\d\s*\(([^)]*)\)", body)] or templates.get(match.group(4), [])
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*)\)", body, re.S).group(1))]
            tables.append((pin, kind or "", match.group(3), indices, rows))
    return tables


def lookup(indices, rows, point):
    """Linear interpolation (clamped) of a 0-, 1- or 2-dimensional table."""
    if not indices:
        return rows[0][0]

    def weights(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        t = (value - axis[i]) / (axis[i + 1] - axis[i])
        return i, i + 1, min(max(t, 0.0), 1.0)

    if len(indices) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        i, j, t = weights(indices[0], point[0])
        return values[i] * (1 - t) + values[j] * t
    i, j, t = weights(indices[0], point[0])
    k, l, u = weights(indices[1], point[1])
    top = rows[i][k] * (1 - u) + rows[i][l] * u
    bottom = rows[j][k] * (1 - u) + rows[j][l] * u
    return top * (1 - t) + bottom * t


before = read(args.before)
after = read(args.after)
if [entry[:3] for entry in before] != [entry[:3] for entry in after]:
    raise SystemExit("the two models differ in their pins or arcs")
worst = {}
for (pin, kind, name, indices, rows), (_, _, _, new_indices, new_rows) in zip(before, after):
    points = [()]
    for axis in indices:
        points = [point + (value,) for point in points for value in axis]
    for point in points:
        old = lookup(indices, rows, point)
        new = lookup(new_indices, new_rows, point)
        key = (kind, name)
        if key not in worst or abs(new - old) > abs(worst[key][0]):
            worst[key] = (new - old, pin, old, new)
print(f"{'timing type':24} {'table':22} {'largest change':>15}  pin")
for (kind, name), (change, pin, old, new) in sorted(worst.items()):
    print(f"{kind:24} {name:22} {change:>+15.4f}  {pin} ({old:g} to {new:g})")
