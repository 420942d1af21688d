#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import NORTH_GROUPS, WEST_GROUPS, order_ports  # noqa: E402

SUPPLY_TAPS = 6
SUPPLY_LAYER = "TopMetal1"


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name]["shapes"].append((layer, x0, y0, x1, y1))
    return size, pins


def side_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    return "inside", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--design", required=True, help="ports of the synthesized design, in the floorplan's input")
    parser.add_argument("--out", required=True, help="pin table for the hand-off")
    args = parser.parse_args()

    size, pins = read_abstract(args.lef)
    failures = []

    rows = []
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            side, position = side_of(shape, size)
            rows.append({"name": name, "direction": pin["direction"], "use": pin["use"], "side": side,
                         "layer": shape[0], "position": position, "shape": shape})
    signals = [row for row in rows if row["use"] == "signal"]
    supplies = [row for row in rows if row["use"] in ("power", "ground")]

    # signal pins in the transfer complex's order, south to north, and the
    # north pins west to east
    ports = [port["name"] for port in json.loads(Path(args.design).read_text())["ports"]]
    free = set(ports)
    expected = {"west": order_ports(ports, WEST_GROUPS, free), "north": order_ports(ports, NORTH_GROUPS, free)}
    table = []
    for side, groups in expected.items():
        placed = sorted((row for row in signals if row["side"] == side), key=lambda row: row["position"])
        wanted = [(title, port) for title, members in groups for port in members]
        if [row["name"] for row in placed] != [port for _, port in wanted]:
            mismatch = next((index for index, (row, (_, port)) in enumerate(zip(placed, wanted))
                             if row["name"] != port), min(len(placed), len(wanted)))
            failures.append(f"{side} pins leave the order at pin {mismatch}: "
                            f"{[row['name'] for row in placed[mismatch:mismatch + 2]]} where "
                            f"{[port for _, port in wanted[mismatch:mismatch + 2]]} belong")
        group_of = dict((port, title) for title, port in wanted)
        for index, row in enumerate(placed):
            table.append([side, index, row["name"], row["direction"], group_of.get(row["name"], ""), row["layer"],
                          f"{row['position']:.3f}"])
    listed = {row["name"] for row in signals if row["side"] in expected}
    if listed != {row["name"] for row in signals}:
        failures.append(f"signal pins off the west and north edges: {sorted({row['name'] for row in signals} - listed)}")
    if len(listed) != len(ports):
        failures.append(f"{len(listed)} signal pins in the abstract against {len(ports)} ports")

    # supply taps, three on each of the north and south edges
    for name in ("VDD", "VSS"):
        taps = sorted((row for row in supplies if row["name"] == name), key=lambda row: (row["side"], row["position"]))
        north = [row for row in taps if row["side"] == "north"]
        south = [row for row in taps if row["side"] == "south"]
        layers = {row["layer"] for row in taps}
        if len(north) != SUPPLY_TAPS // 2 or len(south) != SUPPLY_TAPS // 2 or layers != {SUPPLY_LAYER}:
            failures.append(f"{name} has {len(north)} taps north and {len(south)} south on {sorted(layers)}")
        for side in ("north", "south"):
            for index, row in enumerate(row for row in taps if row["side"] == side):
                table.append([side, index, name, "inout", "supply", row["layer"], f"{row['position']:.3f}"])

    with open(args.out, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["side", "index", "pin", "direction", "group", "layer", "position_um"])
        writer.writerows(table)

    for side in expected:
        placed = sorted(row["position"] for row in signals if row["side"] == side)
        steps = [round(b - a, 3) for a, b in zip(placed, placed[1:])]
        if steps:
            print(f"{side}: {len(placed)} pins from {placed[0]:.2f} to {placed[-1]:.2f} um, "
                  f"pitch {min(steps):.2f} to {max(steps):.2f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    print("pin hand-off: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
