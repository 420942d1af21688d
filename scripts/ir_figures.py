#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

from layout_def import Layout

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
# The specification's limit: 2% static drop per rail at 1.25 times the
# workload's current. Static drop is linear in the current.
LIMIT_PCT = 2.0
TAPS_PER_RAIL = 6
# A source is tied to the grid node next to its pin, which on this grid lies
# up to a few microns inside the die edge.
TAP_REACH_UM = 10.0
# the tap currents must add up to the rail's current within this share
CURRENT_BALANCE = 0.01


def supply_pins(def_file):
    """Shapes of the supply pins of the DEF, in microns, by net."""
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{def_file}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not net or not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place.group(3) != "N":
            raise SystemExit(f"{def_file}: supply pin of {net.group(1)} is turned ({place.group(3)})")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                statement):
            box = tuple(value / units for value in (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
            pins.setdefault(net.group(1), []).append((layer, box))
    return pins


def read_report(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(Total power|Supply voltage|Worstcase IR drop)\s*:\s*([-0-9.e+]+)", line)
        if match:
            fields[match.group(1)] = float(match.group(2))
    missing = {"Total power", "Supply voltage", "Worstcase IR drop"} - set(fields)
    if missing:
        raise SystemExit(f"{path}: no {', '.join(sorted(missing))}")
    return fields


def power_check(path):
    if not path.is_file():
        raise SystemExit(f"{path}: no sign-off report")
    check = json.loads(path.read_text())["checks"].get("power", {})
    total = [item["text"] for item in check.get("items", []) if item["name"] == "total"]
    if check.get("status") != "pass" or not total:
        raise SystemExit(f"{path}: the power check did not pass ({check.get('status')})")
    window = [note for note in check.get("notes", []) if note.startswith("activity is counted")]
    return {"total": total[0], "window": window[0] if window else None}


def read_voltages(path):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"{path}: no node voltages")
    return points


def tap_currents(path, taps):
    """Current into the grid at each tap: the sum over the resistors at the
    top-layer node next to the tap."""
    nodes = {}
    with open(path) as stream:
        for row in csv.reader(stream):
            if row[0].startswith("Node0") or len(row) < 7:
                continue
            current = abs(float(row[6]))
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                key = (layer, float(x), float(y))
                nodes[key] = nodes.get(key, 0.0) + current
    if not nodes:
        raise SystemExit(f"{path}: no resistor currents")
    results = []
    for layer, (x1, y1, x2, y2) in taps:
        best, reach = None, math.inf
        for key in nodes:
            if key[0] != layer:
                continue
            distance = math.hypot(max(x1 - key[1], 0, key[1] - x2), max(y1 - key[2], 0, key[2] - y2))
            if distance < reach:
                best, reach = key, distance
        if best is None or reach > TAP_REACH_UM:
            raise SystemExit(f"{path}: no {layer} node within {TAP_REACH_UM} um of the tap at "
                             f"({(x1 + x2) / 2:.1f}, {(y1 + y2) / 2:.1f})")
        results.append(((x1 + x2) / 2, (y1 + y2) / 2, nodes[best]))
    return results


COLOURS = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 242, 153), (162, 252, 60), (237, 208, 58),
           (251, 128, 34), (208, 47, 5), (122, 4, 3)]


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(share)
    high = min(low + 1, len(COLOURS) - 1)
    part = share - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[high]))


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(die, maps, scale, step):
    """One panel per rail, side by side, on one colour scale: the worst drop in
    each cell of a step-micron grid, taps in white and the worst point as a
    black cross."""
    x0, y0, x1, y1 = die
    columns, rows = math.ceil((x1 - x0) / step), math.ceil((y1 - y0) / step)
    margin = 5
    background = (96, 96, 96)
    width = len(maps) * (columns + 2 * margin)
    image = [[(255, 255, 255)] * width for _ in range(rows + 2 * margin)]

    def cell(x, y):
        return min(int((y1 - y) / step), rows - 1), min(int((x - x0) / step), columns - 1)

    for index, (drops, taps, worst) in enumerate(maps):
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in drops:
            row, column = cell(x, y)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        # a cell that no pin falls in, amid placed rows, takes its neighbours' mean
        filled = {}
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    around = [grid[r][c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                              if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                    if len(around) >= 5:
                        filled[row, column] = sum(around) / len(around)
        for (row, column), value in filled.items():
            grid[row][column] = value
        left = index * (columns + 2 * margin) + margin
        for row in range(rows):
            for column in range(columns):
                value = grid[row][column]
                image[margin + row][left + column] = background if value is None else colour(value / scale)

        for x, y, _ in taps:
            row, column = cell(x, y)
            for dr in range(-3, 4):
                for dc in range(-3, 4):
                    edge = max(abs(dr), abs(dc)) == 3
                    image[margin + row + dr][left + column + dc] = (0, 0, 0) if edge else (255, 255, 255)
        row, column = cell(*worst)
        for offset in range(-4, 5):
            for dr, dc in ((offset, offset), (offset, -offset)):
                if 0 <= row + dr < rows and 0 <= column + dc < columns:
                    image[margin + row + dr][left + column + dc] = (0, 0, 0)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the run judged")
    parser.add_argument("--workload", required=True, help="name of the workload, for the printout")
    parser.add_argument("--run", required=True, help="what made the layout and the run, printed with the figures")
    parser.add_argument("--scale", type=float, default=1.25, help="current factor of the limit")
    parser.add_argument("--png", help="drop map of both rails")
    parser.add_argument("--step", type=float, default=8.0, help="map cell in um")
    parser.add_argument("--window", action="store_true",
                        help="the power must be counted over a window of the run, not the whole run")
    args = parser.parse_args()

    folder = Path(args.ir)
    missing = [name for rail in RAILS for name in (f"{rail}.log", f"{rail}.voltage.csv", f"{rail}.current.csv")
               if not (folder / name).is_file()]
    if missing:
        reason = ""
        report = folder.parent / "report.json"
        if report.is_file():
            check = json.loads(report.read_text())["checks"].get("ir", {})
            reason = "; the ir check says: " + " ".join(item["text"] for item in check.get("items", []))
        raise SystemExit(f"{folder}: no {', '.join(missing)}{reason}")
    pins = supply_pins(args.def_file)
    layout = Layout(args.def_file)
    failures = []
    maps = []
    print(f"run: {args.run}")
    print(f"workload: {args.workload}, figures at {args.scale:g} times its current")
    power = power_check(folder.parent / "report.json")
    print(f"power: {power['total']}, {power['window'] or 'over the whole run'}\n")
    if args.window and not power["window"]:
        failures.append("the power is counted over the whole run, not over the workload's window")
    rows = []
    tap_rows = []
    worst_scaled = 0.0
    reports = {rail: read_report(folder / f"{rail}.log") for rail in RAILS}
    volts = reports["VDD"]["Supply voltage"]
    if volts <= 0:
        raise SystemExit(f"{folder / 'VDD.log'}: supply voltage {volts}")
    for rail in RAILS:
        report = reports[rail]
        nominal = volts if rail == "VDD" else 0.0
        voltages = read_voltages(folder / f"{rail}.voltage.csv")
        drops = [(x, y, abs(nominal - value)) for _, x, y, value in voltages]
        worst_index = max(range(len(drops)), key=lambda index: drops[index][2])
        instance, x, y, _ = voltages[worst_index]
        worst = drops[worst_index][2]
        solved = report["Worstcase IR drop"]
        # the map shows cell pins only, so their worst must be the solver's
        if abs(worst - solved) > 0.02 * solved:
            failures.append(f"{rail}: worst pin drop {worst * 1000:.2f} mV against the solver's {solved * 1000:.2f} mV")
        scaled_pct = 100 * args.scale * solved / volts
        rows.append([rail, f"{solved * 1000:.2f}", f"{args.scale * solved * 1000:.2f}", f"{scaled_pct:.2f}",
                     f"({x:.0f}, {y:.0f})", instance])
        if scaled_pct > LIMIT_PCT:
            failures.append(f"{rail}: {scaled_pct:.2f}% at {args.scale:g} times the current, over {LIMIT_PCT}%")

        taps = pins.get(rail, [])
        if len(taps) != TAPS_PER_RAIL:
            failures.append(f"{rail}: {len(taps)} supply pin shapes, not {TAPS_PER_RAIL}")
        currents = tap_currents(folder / f"{rail}.current.csv", taps)
        total = report["Total power"] / volts
        tapped = sum(current for _, _, current in currents)
        if abs(tapped - total) > CURRENT_BALANCE * total:
            failures.append(f"{rail}: taps carry {tapped * 1000:.2f} mA of the {total * 1000:.2f} mA drawn")
        middle = (layout.die[1] + layout.die[3]) / 2
        for tap_x, tap_y, current in sorted(currents, key=lambda item: (item[1] < middle, item[0])):
            side = "north" if tap_y > middle else "south"
            tap_rows.append([rail, side, f"{tap_x:.1f}", f"{1000 * current:.2f}", f"{1000 * args.scale * current:.2f}",
                             f"{100 * current / tapped:.1f}"])
        tap_rows.append([rail, "all", "", f"{1000 * tapped:.2f}", f"{1000 * args.scale * tapped:.2f}", "100.0"])
        maps.append(([(px, py, drop * args.scale) for px, py, drop in drops], currents, (x, y)))
        worst_scaled = max(worst_scaled, args.scale * worst)

    print("Worst static drop per rail")
    print(table(["rail", "mV", f"mV x{args.scale:g}", f"% x{args.scale:g}", "at (um)", "instance"], rows))
    print("\nCurrent through each tap, mA")
    print(table(["rail", "edge", "x (um)", "mA", f"mA x{args.scale:g}", "share %"], tap_rows))

    if args.png:
        write_png(args.png, drop_map(layout.die, maps, worst_scaled, args.step))
        print(f"\nmap: {args.png}, {' and '.join(RAILS)} side by side, {args.step:g} um a pixel, "
              f"colour scale 0 to {1000 * worst_scaled:.2f} mV")

    for failure in failures:
        print(f"FAIL {failure}")
    print("ir figures: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    return "\n".join("  ".join(str(item).ljust(width) for item, width in zip(line, widths)) for line in [header] + rows)


if __name__ == "__main__":
    sys.exit(main())
