#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(path):
    """GDS layer and datatype to the kit's name, such as Metal2.drawing."""
    text = Path(path).read_text()
    names = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        names[tuple(int(part) for part in source.split("/"))] = name
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask table: FAIL, {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask table: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


# placed cells: the kit's cells and SRAMs. Any other cell below the top is a
# via of the wiring, whose shapes count with the top's own.
PLACED = re.compile(r"^(sg13g2_|RM_IHPSG13)")


def cell_digest(layout, cell):
    """Digest of a cell's own shapes on every layer, and of its instances."""
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:".encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties file")
    parser.add_argument("--layers", nargs="*", help="mask layers that may change; the check fails on any other")
    parser.add_argument("--start", default="", help="the released layout's DEF hash, for the table")
    parser.add_argument("--out", help="table of the mask layers")
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    before, top_before = read(args.before)
    after, top_after = read(args.after)
    failures = []
    if top_before.name != top_after.name:
        failures.append(f"top cells differ ({top_before.name}, {top_after.name})")

    # every placed cell must be equal, and placed alike
    cells_before = {cell.name: cell for cell in before.each_cell() if PLACED.match(cell.name)}
    cells_after = {cell.name: cell for cell in after.each_cell() if PLACED.match(cell.name)}
    changed_cells = sorted(name for name in set(cells_before) | set(cells_after)
                           if name not in cells_before or name not in cells_after
                           or cell_digest(before, cells_before[name]) != cell_digest(after, cells_after[name]))
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells differ, such as {changed_cells[:3]}")
    placements_before = sorted(f"{before.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in top_before.each_inst()
                               if PLACED.match(before.cell(inst.cell_index).name))
    placements_after = sorted(f"{after.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in top_after.each_inst()
                              if PLACED.match(after.cell(inst.cell_index).name))
    if placements_before != placements_after:
        failures.append(f"instances differ ({len(placements_before)} and {len(placements_after)})")

    # the wiring: the top cell's own shapes layer by layer, and the vias placed
    # in it, whose shapes count on each of their layers
    layers = {}
    vias = [{}, {}]
    for layout, top, side in ((before, top_before, 0), (after, top_after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [db.Region(), db.Region()])[side] += \
                db.Region(top.shapes(index))
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if not PLACED.match(cell.name):
                place = f"{cell.name} {inst.cplx_trans}"
                vias[side][place] = vias[side].get(place, 0) + inst.size()
    via_area = {}
    for side, layout in ((0, before), (1, after)):
        other = vias[1 - side]
        for place, count in vias[side].items():
            if other.get(place, 0) == count:
                continue
            cell = layout.cell(place.split()[0])
            for index in layout.layer_indexes():
                region = db.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    info = layout.get_info(index)
                    key = (info.layer, info.datatype)
                    layers.setdefault(key, [db.Region(), db.Region()])
                    via_area[key] = via_area.get(key, 0.0) + abs(count - other.get(place, 0)) * region.area() / 1e6
    rows = []
    masks = set()
    for key in sorted(layers):
        region_before, region_after = layers[key]
        area = (region_before ^ region_after).area() / 1e6 + via_area.get(key, 0.0)
        name = names.get(key, f"{key[0]}/{key[1]}")
        changed = area > 0.0
        if changed:
            masks.add(name.split(".")[0])
        rows.append((name, key, region_before.count(), region_after.count(), area, changed))

    changed_masks = sorted(masks, key=lambda mask: [name for name, *_ in rows].index(next(
        name for name, *_ in rows if name.split(".")[0] == mask)))
    if args.out:
        with open(args.out, "w") as stream:
            label = lambda path: f"{Path(path).parent.name}/{Path(path).name}"
            stream.write(f"# generated by scripts/mask_table.py (make eco2-mask-table): mask layers of "
                         f"{label(args.after)} against {label(args.before)}"
                         f"{', released layout DEF ' + args.start if args.start else ''}\n")
            stream.write("layer\tgds\tshapes_before\tshapes_after\tchanged_area_um2\tre_make\n")
            for name, key, count_before, count_after, area, changed in rows:
                stream.write(f"{name}\t{key[0]}/{key[1]}\t{count_before}\t{count_after}\t{area:.3f}\t"
                             f"{'yes' if changed else 'no'}\n")
    for name, key, count_before, count_after, area, changed in rows:
        if changed:
            print(f"mask table: {name} ({key[0]}/{key[1]}) changed, {area:.3f} um2 of difference")
    print(f"mask table: masks to re-make: {' '.join(changed_masks) if changed_masks else 'none'}")
    if args.layers is not None and set(args.layers) != masks:
        failures.append(f"changed masks ({' '.join(changed_masks)}) are not those given ({' '.join(args.layers)})")
    for failure in failures:
        print(f"mask table: FAIL, {failure}")
    if not failures:
        print("mask table: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
