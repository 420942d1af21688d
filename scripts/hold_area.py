#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_def import FILLER, Layout, read_lef_sizes

# the specification's limit on hold buffers, as a share of the cell area
LIMIT = 0.08
RELEASE_1_2_SHARE = 0.0050
# Hold repair names each cell that it inserts holdN, in the module of its load.
HOLD_CELL = re.compile(r"(^|/)hold\d+$")


def hold_share(path, sizes):
    layout = Layout(path)
    cell_area = hold_area = 0.0
    hold_cells = 0
    masters = {}
    for name, (master, _) in layout.components.items():
        if FILLER.match(master) or master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if HOLD_CELL.search(name):
            hold_cells += 1
            hold_area += width * height
            masters[master] = masters.get(master, 0) + 1

    share = hold_area / cell_area
    stage = Path(path).stem
    print(f"{stage}: hold cells: {hold_cells}, " +
          ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"{stage}: hold area {hold_area:.0f} um2 of {cell_area:.0f} um2 of cells: {100 * share:.2f}%")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", nargs="+", required=True,
                        help="layouts in flow order, such as the clock tree's and the final one")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    shares = {Path(path).stem: hold_share(path, sizes) for path in args.def_files}
    passed = max(shares.values()) < LIMIT
    figures = " and ".join(f"{stage} {100 * share:.2f}%" for stage, share in shares.items())
    print(f"hold area: {'PASS' if passed else 'FAIL'}, {figures} against under {100 * LIMIT:.0f}% "
          f"(release 1.2 routed: {100 * RELEASE_1_2_SHARE:.2f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
