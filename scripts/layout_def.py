import re
from pathlib import Path

FILLER = re.compile(r"^sg13g2_(fill|decap)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Outline, rows and components of a DEF; the wiring is not read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        statement = ""
        in_components = False
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(v) / self.units for v in re.findall(r"-?\d+", line)]
                    self.die = tuple(values[:4])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    statement += line
                    if ";" in line:
                        self._component(statement)
                        statement = ""
        if self.die is None or not self.components:
            raise SystemExit(f"{path}: no outline or no components")

    def _component(self, statement):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
        self.components[words[1]] = (words[2], location)

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows),
                heights[-1] + row_height)
