#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

from check_floorplan import read_settings
from handoff_pins import read_abstract
from layout_def import FILLER, Layout, read_lef_sizes

# The chip abuts the outline fixed at RTL freeze, so every release keeps the
# die, pins and taps of the release 1.0 abstract. The 52% rule sized that
# outline once, and the utilization is only reported against release 1.2.
RELEASE_1_2_UTILIZATION = 0.5230
SUPPLIES = ("VDD", "VSS")
# one database unit
TOLERANCE = 0.001

# shape offsets of a pin turned by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path, units):
    """Shapes of each pin in um, by port, from the PINS section of a DEF."""
    text = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS"):
                text = line
            elif text:
                text += line
                if line.startswith("END PINS"):
                    break
    pins = {}
    for statement in re.findall(r"^\s*- (.*?);", text, re.M | re.S):
        name = statement.split()[0]
        shapes = pins.setdefault(name, [])
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                a, b = turn(x0, y0)
                c, d = turn(x1, y1)
                shapes.append((layer, (x + min(a, c)) / units, (y + min(b, d)) / units,
                               (x + max(a, c)) / units, (y + max(b, d)) / units))
    return pins


def shape_key(shape, origin=(0.0, 0.0)):
    layer, x0, y0, x1, y1 = shape
    return (layer, *(round((value - offset) / TOLERANCE) for value, offset in
                     zip((x0, y0, x1, y1), origin * 2)))


def die_goal(path):
    limits = tomllib.loads(open(path).read())
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not bounds:
        raise SystemExit(f"{path}: no die_area_um2 goal")
    return min(bounds)


def compare_pins(pins, reference, names, origin):
    """Of the given pins, those missing and those moved against the reference."""
    missing = sorted(name for name in names if name not in pins)
    moved = []
    for name in sorted(names):
        if name in pins:
            built = sorted(shape_key(shape, origin) for shape in pins[name])
            wanted = sorted(shape_key(shape) for shape in reference[name]["shapes"])
            if built != wanted:
                moved.append(name)
    return missing, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", required=True, help="abstract of the released outline")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the floorplan's margins and aspect")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    settings = read_settings(args.config)
    (width_1_0, height_1_0), reference = read_abstract(args.reference)
    failures = []

    # die
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    print(f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2; "
          f"release 1.0 {width_1_0:.2f} x {height_1_0:.2f} um")
    if abs(width - width_1_0) > TOLERANCE or abs(height - height_1_0) > TOLERANCE:
        failures.append(f"die {width:.2f} x {height:.2f} um differs from the release 1.0 outline of "
                        f"{width_1_0:.2f} x {height_1_0:.2f} um")
    area_limit = die_goal(args.limits)
    if width * height > area_limit:
        failures.append(f"die area {width * height:.0f} um2 over the goal of {area_limit:.0f} um2")
    aspect = float(settings["FLOORPLAN_ASPECT"])
    if not height > width or abs(height / width - aspect) > 0.005 * aspect:
        failures.append(f"die {width:.2f} x {height:.2f} um is not {aspect}:1 with the long side west")

    # core, inset by the floorplan margins
    cx0, cy0, cx1, cy1 = layout.core()
    margin_x, margin_y = (float(value) for value in settings["FLOORPLAN_MARGIN"].split())
    inset = (cx0 - x0, cy0 - y0, x1 - cx1, y1 - cy1)
    if any(abs(a - b) > TOLERANCE for a, b in zip(inset, (margin_x, margin_y, margin_x, margin_y))):
        failures.append("core inset by " + ", ".join(f"{value:.2f}" for value in inset) +
                        f" um (west, south, east, north), not by the margins of {margin_x} and {margin_y} um")

    # pins and supply taps, placed as in the abstract
    pins = read_pins(args.def_file, layout.units)
    signals = [name for name in reference if name not in SUPPLIES]
    missing, moved = compare_pins(pins, reference, signals, (x0, y0))
    added = sorted(name for name in pins if name not in reference)
    layers = sorted({shape[0] for name in signals if name in pins for shape in pins[name]})
    print(f"pins: {len(signals) - len(missing) - len(moved)} of {len(signals)} signal pins as in release 1.0"
          + (f", on {' and '.join(layers)}" if layers else ""))
    for label, names in (("missing", missing), ("moved", moved), ("not in release 1.0", added)):
        if names:
            failures.append(f"{len(names)} pins {label}, such as {', '.join(names[:3])}")
    missing, moved = compare_pins(pins, reference, SUPPLIES, (x0, y0))
    taps = {name: len(pins.get(name, [])) for name in SUPPLIES}
    print("taps: " + ", ".join(f"{name} {count}" for name, count in taps.items()) +
          (", as in release 1.0" if not missing and not moved else ""))
    for name in missing + moved:
        failures.append(f"{name} taps differ from release 1.0")

    # utilization, against release 1.2 on the same outline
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
    print(f"core {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um, {core_area / 1e6:.3f} mm2; "
          f"cells {cells / 1e6:.3f} mm2, SRAMs {macros / 1e6:.3f} mm2, fill {fill / 1e6:.3f} mm2")
    print(f"utilization {100 * utilization:.2f}% of the core (release 1.2: {100 * RELEASE_1_2_UTILIZATION:.2f}%), "
          f"cells alone {100 * cells / (core_area - macros):.1f}% of the core outside the SRAMs")

    for failure in failures:
        print(f"FAIL {failure}")
    print("layout figures: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
