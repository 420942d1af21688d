#!/usr/bin/env python3
import argparse
import re
import sys

from congestion_map import write_png
from layout_def import FILLER, Layout, read_lef_sizes

BACKGROUND = (14, 16, 22)
CORE_EDGE = (80, 86, 100)
DIE_EDGE = (170, 175, 185)
CELLS = (165, 168, 175)
SRAM = (52, 160, 72)
SRAM_EDGE = (18, 70, 28)
RAILS = {"POWER": (240, 72, 56), "GROUND": (64, 150, 255)}
PIN = (255, 220, 0)
SPARE = (225, 70, 235)
# An island of spares is about 29 x 11 um, so it is drawn this much larger on
# every side to stay visible at the default scale.
SPARE_MARGIN = 4.0
SMOOTHING = 10.0

# DEF orientations as maps of a point relative to the placement origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

PIN_SHAPE = re.compile(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_pins_and_supplies(path, units, layer):
    pins = []
    wires = {}
    uses = {}
    section = None
    statement = ""
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith(("PINS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "SPECIALNETS" and pins:
                    break
                section = None
            elif section == "PINS":
                statement += line
                if ";" in line:
                    pins += pin_boxes(statement, units)
                    statement = ""
            elif section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    wires[net] = []
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    uses[net] = use.group(1)
                wire = WIRE.search(line)
                if wire and wire.group(1) == layer and int(wire.group(2)) > 0:
                    wires[net].append(wire_box(wire, units))

    supplies = []
    for net, boxes in wires.items():
        if boxes and uses.get(net) not in RAILS:
            raise SystemExit(f"{path}: special net {net} is neither POWER nor GROUND")
        supplies += [(box, RAILS[uses[net]]) for box in boxes]
    if not pins:
        raise SystemExit(f"{path}: no pins")
    if not supplies:
        raise SystemExit(f"{path}: no {layer} wires in the special nets")
    return pins, supplies


def pin_boxes(statement, units):
    # a placement applies to the shapes of its own port, which precede it
    boxes = []
    shapes = []
    for match in re.finditer(f"{PIN_SHAPE.pattern}|{PIN_PLACE.pattern}", statement):
        if match.group(1):
            shapes.append([int(v) for v in match.group(2, 3, 4, 5)])
        else:
            x, y = int(match.group(6)), int(match.group(7))
            turn = ORIENT[match.group(8)]
            for sx0, sy0, sx1, sy1 in shapes:
                (ax, ay), (bx, by) = turn(sx0, sy0), turn(sx1, sy1)
                boxes.append(((x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                              (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
            shapes = []
    return boxes


def wire_box(wire, units):
    half = int(wire.group(2)) / 2
    x0, y0 = int(wire.group(3)), int(wire.group(4))
    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
    if x0 == x1:
        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    else:
        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    return tuple(v / units for v in box)


class Canvas:
    def __init__(self, die, scale):
        self.die = die
        self.scale = scale
        self.width = round((die[2] - die[0]) * scale)
        self.height = round((die[3] - die[1]) * scale)
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def span(self, box):
        # the size is rounded apart from the position, so that wires of one
        # width draw equally wide, and a 4 um strap still gets a pixel
        px0 = round((box[0] - self.die[0]) * self.scale)
        py0 = round((self.die[3] - box[3]) * self.scale)
        px1 = px0 + max(1, round((box[2] - box[0]) * self.scale))
        py1 = py0 + max(1, round((box[3] - box[1]) * self.scale))
        return max(0, px0), max(0, py0), min(self.width, px1), min(self.height, py1)

    def fill(self, box, colour):
        px0, py0, px1, py1 = self.span(box)
        for py in range(py0, py1):
            start = 3 * (py * self.width + px0)
            self.pixels[start:start + 3 * (px1 - px0)] = bytes(colour) * (px1 - px0)

    def frame(self, box, colour):
        px0, py0, px1, py1 = self.span(box)
        for x0, y0, x1, y1 in ((px0, py0, px1, py0 + 1), (px0, py1 - 1, px1, py1),
                               (px0, py0, px0 + 1, py1), (px1 - 1, py0, px1, py1)):
            for py in range(y0, y1):
                start = 3 * (py * self.width + x0)
                self.pixels[start:start + 3 * (x1 - x0)] = bytes(colour) * (x1 - x0)

    def shade(self, density, colour):
        for index, value in enumerate(density):
            if value > 0:
                level = min(1.0, value) ** 0.6
                for channel in range(3):
                    self.pixels[3 * index + channel] = round(BACKGROUND[channel]
                                                             + level * (colour[channel] - BACKGROUND[channel]))


def cell_density(canvas, boxes):
    density = [0.0] * (canvas.width * canvas.height)
    scale = canvas.scale
    for bx0, by0, bx1, by1 in boxes:
        left, right = (bx0 - canvas.die[0]) * scale, (bx1 - canvas.die[0]) * scale
        top, bottom = (canvas.die[3] - by1) * scale, (canvas.die[3] - by0) * scale
        for py in range(int(top), min(canvas.height, int(bottom) + 1)):
            rows = min(bottom, py + 1) - max(top, py)
            for px in range(int(left), min(canvas.width, int(right) + 1)):
                density[py * canvas.width + px] += rows * (min(right, px + 1) - max(left, px))

    # average over about 20 um, or the rows alias into stripes
    radius = max(1, round(SMOOTHING * scale))
    for step, count, length in ((1, canvas.width, canvas.height), (canvas.width, canvas.height, canvas.width)):
        for line in range(length):
            first = line * (canvas.width if step == 1 else 1)
            values = [density[first + i * step] for i in range(count)]
            for i in range(count):
                window = values[max(0, i - radius):i + radius + 1]
                density[first + i * step] = sum(window) / (2 * radius + 1)
    return density


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.2, help="pixels per um")
    parser.add_argument("--tick", type=float, default=5.0, help="pin tick length in pixels")
    parser.add_argument("--supply-layer", default="TopMetal1")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    pins, supplies = read_pins_and_supplies(args.def_file, layout.units, args.supply_layer)

    cells = []
    srams = []
    islands = {}
    for name, (master, location) in layout.components.items():
        if location is None or FILLER.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"{args.def_file}: {name} is a {master}, which no LEF gives")
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        island = re.match(r"^spare_(\d+)_", name)
        if island:
            islands.setdefault(island.group(1), []).append(box)
        else:
            (srams if master.startswith("RM_IHPSG13") else cells).append(box)

    canvas = Canvas(layout.die, args.scale)
    canvas.shade(cell_density(canvas, cells), CELLS)
    canvas.frame(layout.core(), CORE_EDGE)
    for box in srams:
        canvas.fill(box, SRAM)
        canvas.frame(box, SRAM_EDGE)
    for boxes in islands.values():
        canvas.fill((min(b[0] for b in boxes) - SPARE_MARGIN, min(b[1] for b in boxes) - SPARE_MARGIN,
                     max(b[2] for b in boxes) + SPARE_MARGIN, max(b[3] for b in boxes) + SPARE_MARGIN), SPARE)

    # straps first, so the spines stay whole where a strap meets them
    for box, colour in sorted(supplies, key=lambda item: min(item[0][2] - item[0][0], item[0][3] - item[0][1])):
        canvas.fill(box, colour)
    canvas.frame(layout.die, DIE_EDGE)

    # pins as ticks into the die from the nearest edge
    x0, y0, x1, y1 = layout.die
    reach = args.tick / args.scale
    for bx0, by0, bx1, by1 in pins:
        edge = min((bx0 - x0, "west"), (x1 - bx1, "east"), (by0 - y0, "south"), (y1 - by1, "north"))[1]
        tick = {"west": (x0, by0, x0 + reach, by1), "east": (x1 - reach, by0, x1, by1),
                "south": (bx0, y0, bx1, y0 + reach), "north": (bx0, y1 - reach, bx1, y1)}[edge]
        canvas.fill(tick, PIN)

    write_png(args.out, canvas.pixels, canvas.width, canvas.height)
    print(f"layout picture: {canvas.width} x {canvas.height} px, {len(cells)} cells, {len(srams)} SRAMs, "
          f"{len(islands)} spare islands, "
          f"{len(supplies)} {args.supply_layer} supply wires, {len(pins)} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
