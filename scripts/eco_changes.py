#!/usr/bin/env python3
"""Layers and areas that an ECO changed, from the DEF before and after it."""
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um for the changed area")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if current is not None:
                    nets[current] = " ".join(text)
                section = None
                current = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                place = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
                components[words[1]] = (words[2], place)
            elif section == "NETS":
                if words[0] == "-":
                    if current is not None:
                        nets[current] = " ".join(text)
                    current = words[1]
                    text = [line.strip()]
                else:
                    text.append(line.strip())
    return units, components, nets


def wires(route, units):
    """Yield (layer, x0, y0, x1, y1) in um for each wire segment of a net."""
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", route)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            if last is not None and (x, y) != last:
                yield layer, last[0] / units, last[1] / units, x / units, y / units
            last = (x, y)
        if len(points) == 1:
            yield layer, last[0] / units, last[1] / units, last[0] / units, last[1] / units


units, before_cells, before_nets = read_def(args.before)
_, after_cells, after_nets = read_def(args.after)
sizes = cell_sizes(args.lef)


def is_fill(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap"))


added = [name for name in after_cells if name not in before_cells]
removed = [name for name in before_cells if name not in after_cells]
changed_cells = [name for name in after_cells if name in before_cells and after_cells[name] != before_cells[name]]
changed_nets = sorted(set(before_nets) ^ set(after_nets)
                      | {name for name in before_nets if name in after_nets and before_nets[name] != after_nets[name]})

tiles = defaultdict(set)
lengths = defaultdict(lambda: [0.0, 0.0])


def mark(layer, x0, y0, x1, y1):
    for tx in range(int(min(x0, x1) // args.tile), int(max(x0, x1) // args.tile) + 1):
        for ty in range(int(min(y0, y1) // args.tile), int(max(y0, y1) // args.tile) + 1):
            tiles[layer].add((tx, ty))


for name in changed_nets:
    for index, nets in enumerate((before_nets, after_nets)):
        for layer, x0, y0, x1, y1 in wires(nets.get(name, ""), units):
            lengths[layer][index] += abs(x1 - x0) + abs(y1 - y0)
            mark(layer, x0, y0, x1, y1)


def cell_area(names, cells, fill):
    total = 0.0
    for name in names:
        master, place = cells[name]
        if is_fill(master) != fill or master not in sizes:
            continue
        width, height = sizes[master]
        total += width * height
        if place:
            mark("cells", place[0] / units, place[1] / units, place[0] / units + width, place[1] / units + height)
    return total


logic_added = cell_area(added, after_cells, False)
logic_removed = cell_area(removed, before_cells, False)
fill_added = cell_area(added, after_cells, True)
fill_removed = cell_area(removed, before_cells, True)
for name in changed_cells:
    for cells in (before_cells, after_cells):
        master, place = cells[name]
        if place and master in sizes:
            width, height = sizes[master]
            mark("cells", place[0] / units, place[1] / units, place[0] / units + width, place[1] / units + height)

count = lambda names, cells, fill: sum(1 for name in names if is_fill(cells[name][0]) == fill)
lines = [
    f"before: {args.before}",
    f"after: {args.after}",
    "",
    f"{'':26} {'logic':>8} {'fill':>8} {'logic um2':>12} {'fill um2':>12}",
    f"{'cells added':26} {count(added, after_cells, False):>8} {count(added, after_cells, True):>8} "
    f"{logic_added:>12.1f} {fill_added:>12.1f}",
    f"{'cells removed':26} {count(removed, before_cells, False):>8} {count(removed, before_cells, True):>8} "
    f"{logic_removed:>12.1f} {fill_removed:>12.1f}",
    f"{'cells changed in place':26} {count(changed_cells, after_cells, False):>8} {count(changed_cells, after_cells, True):>8}",
    f"nets with changed wiring: {len(changed_nets)}",
    "",
    f"{'layer':12} {'wire before um':>15} {'wire after um':>15} {'tiles':>7} {'area um2':>10}",
]
tile_area = args.tile * args.tile
for layer in sorted(tiles, key=lambda name: (name != "cells", name)):
    before, after = lengths.get(layer, (0.0, 0.0))
    lines.append(f"{layer:12} {before:>15.1f} {after:>15.1f} {len(tiles[layer]):>7} {len(tiles[layer]) * tile_area:>10.0f}")
every = set().union(*tiles.values()) if tiles else set()
lines.append(f"{'any layer':12} {'':>15} {'':>15} {len(every):>7} {len(every) * tile_area:>10.0f}")
lines.append("")
lines.append(f"tiles of {args.tile:g} um that hold a changed cell ('cells', the base layers) or a wire of a changed net, "
             "before or after")
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
