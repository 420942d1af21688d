#!/usr/bin/env python3
import argparse
import sys

from layout_def import FILLER, Layout, read_lef_sizes

# the specification's outline: a 3:2 rectangle, long side west, at 52%
# utilization of cells and macros over the core
ASPECT = 1.5
UTILIZATION = 0.52
# the routed layout must land within half a point of the target
BAND = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    cx0, cy0, cx1, cy1 = layout.core()
    core_area = (cx1 - cx0) * (cy1 - cy0)
    cells = macros = fill = 0.0
    for master, _ in layout.components.values():
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macros += area
        elif FILLER.match(master):
            fill += area
        else:
            cells += area
    utilization = (cells + macros) / core_area

    print(f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2; "
          f"core {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um, {core_area / 1e6:.3f} mm2")
    print(f"cells {cells / 1e6:.3f} mm2, SRAMs {macros / 1e6:.3f} mm2, fill {fill / 1e6:.3f} mm2")
    print(f"utilization {100 * utilization:.2f}% of the core, cells alone "
          f"{100 * cells / (core_area - macros):.1f}% of the core outside the SRAMs")

    failures = []
    if not height > width:
        failures.append(f"the long side is not west ({width:.1f} x {height:.1f} um)")
    if abs(height / width - ASPECT) > 0.005 * ASPECT:
        failures.append(f"aspect {height / width:.4f}, not {ASPECT}")
    if utilization > UTILIZATION + BAND:
        failures.append(f"utilization {100 * utilization:.2f}% over the target of {100 * UTILIZATION:.1f}%")
    if utilization < UTILIZATION - BAND:
        failures.append(f"utilization {100 * utilization:.2f}% under the target of {100 * UTILIZATION:.1f}%: "
                        "the core is oversized")
    for failure in failures:
        print(f"FAIL {failure}")
    print("layout figures: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
