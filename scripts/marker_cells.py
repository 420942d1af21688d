#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from layout_def import Layout, read_lef_sizes

METAL1 = (8, 0)


def read_markers(path, rules):
    root = ElementTree.parse(path).getroot()
    markers = collections.defaultdict(list)
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'\"")
        if rules and rule not in rules:
            continue
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("edge-pair:"):
                markers[rule].append(db.DEdgePair.from_s(text.split(":", 1)[1]))
            elif text.startswith("polygon:"):
                markers[rule].append(db.DPolygon.from_s(text.split(":", 1)[1]))
    return markers


def placed_boxes(layout, sizes):
    """Bounding box of every placed component, indexed by row line."""
    by_line = collections.defaultdict(list)
    for name, (master, place) in layout.components.items():
        if place is None or master not in sizes:
            continue
        x, y, orient = place
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        for line in range(int(y // 1.89), int((y + height) // 1.89) + 1):
            by_line[line].append((box, name, master))
    return by_line


def owner(point, by_line):
    for box, name, master in by_line.get(int(point.y // 1.89), []):
        if box.contains(point):
            return name, master
    return None, None


def sides(marker, top, layer, by_line):
    """The owner of the Metal1 shape at each side of a marker: a cell instance,
    or the routing drawn in the top cell."""
    if isinstance(marker, db.DEdgePair):
        edges = [marker.first, marker.second]
    else:
        edges = list(marker.each_edge())[:2]
    found = []
    dbu = top.layout().dbu
    for edge in edges:
        probe = edge.bbox().enlarged(0.002, 0.002)
        owners = set()
        shapes = top.begin_shapes_rec_touching(layer, probe)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(dbu)
            if shapes.path() == []:
                owners.add(("routing", "routing"))
            else:
                centre = (box & probe.enlarged(0.05, 0.05)).center()
                name, master = owner(centre, by_line)
                owners.add((name or "?", master or shapes.cell().name))
            shapes.next()
        found.append(sorted(owners))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule", action="append", default=[])
    parser.add_argument("--list", type=int, default=10, help="markers listed one by one")
    args = parser.parse_args()

    markers = collections.defaultdict(list)
    for path in args.lyrdb:
        for rule, found in read_markers(path, set(args.rule)).items():
            markers[rule].extend(found)
    if not markers:
        print("no markers of " + (", ".join(args.rule) or "any rule"))
        return 0

    gds = db.Layout()
    gds.read(args.gds)
    layer = gds.find_layer(*METAL1)
    top = gds.top_cell()
    by_line = placed_boxes(Layout(args.def_file), read_lef_sizes(args.lef))

    for rule, found in sorted(markers.items()):
        pairs = collections.Counter()
        listed = []
        for marker in found:
            both = sides(marker, top, layer, by_line)
            key = " | ".join("+".join(sorted({master for _, master in side})) or "none" for side in both)
            pairs[key] += 1
            if len(listed) < args.list:
                listed.append((marker.bbox().center(), both))
        print(f"{rule}: {len(found)} markers")
        for key, count in pairs.most_common():
            print(f"  {count:7d}  {key}")
        for centre, both in listed:
            names = " | ".join("+".join(f"{name} ({master})" if name != master else name for name, master in side)
                               for side in both)
            print(f"  at {centre.x:.3f} {centre.y:.3f}: {names}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
