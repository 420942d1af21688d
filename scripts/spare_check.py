#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_def import FILLER

# the plan's islands: their number, the gates of each, the gaps between
# stacked SRAMs that hold at least one, and the share of the cell area
ISLANDS = 53
MIX = {"nand2_1": 2, "nor2_1": 2, "and2_1": 1, "or2_1": 3, "inv_1": 2, "inv_4": 1, "buf_1": 1, "buf_4": 1,
       "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1, "xor2_1": 1, "sdfrbpq_1": 1}
CHANNEL_UM = 60.0
SHARE = (0.01, 0.02)
TIE_FANOUT = 8

PREFIX = "spare_"
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CLOCK_PORTS = ["core_clk", "reg_clk", "test_clk"]
# cells that pass a clock on to the registers
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|lgcp|slgcp|mux2)")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and input pins of each cell."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                cells[macro] = {"size": (0.0, 0.0), "inputs": [], "outputs": []}
            elif words[:1] == ["SIZE"] and macro:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and pin:
                cells[macro]["inputs"].append(pin)
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                cells[macro]["outputs"].append(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    """Components with their place and status, the core from the rows, and
    the pins of every net with the nets that are marked as clocks."""
    components = {}
    nets = {}
    clocks = set()
    rows = []
    units = 1000.0
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                if section == "COMPONENTS" and words[:1] == ["-"]:
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
                    components[plain(words[1])] = (words[2], location, place.group(1) if place else None)
                elif section == "NETS" and words[:1] == ["-"]:
                    name = plain(words[1])
                    nets[name] = [(plain(inst), pin) for inst, pin in
                                  re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
                    if "+ USE CLOCK" in statement:
                        clocks.add(name)
                statement = ""
    if not components or not nets:
        raise SystemExit(f"{path}: no components or no nets")
    return components, nets, clocks


def clock_nets(nets, masters, cells, marked):
    """Nets of the clock trees, from the clock ports through the cells that
    pass a clock on, and the nets that the layout marks as clocks."""
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    todo = [net_of[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in net_of]
    if not todo:
        raise SystemExit("no clock port is on a net")
    found = set()
    while todo:
        net = todo.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in nets[net]:
            master = masters.get(inst, "")
            if inst == "PIN" or not CLOCK_CELLS.match(master) or pin not in cells[master]["inputs"]:
                continue
            todo += [net_of[(inst, output)] for output in cells[master]["outputs"] if (inst, output) in net_of]
    return found | marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", help="table of the islands for the hand-off")
    parser.add_argument("--used", help="spares that an ECO has joined to the logic, one name a line")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    components, nets, marked = read_def(args.def_file)
    masters = {name: master for name, (master, _, _) in components.items()}
    unknown = sorted({master for master in masters.values() if master not in cells})
    if unknown:
        raise SystemExit(f"{args.def_file}: no LEF gives {unknown[:3]}")
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # islands and their contents
    islands = defaultdict(Counter)
    members = defaultdict(list)
    for name, master in masters.items():
        if not name.startswith(PREFIX):
            continue
        match = re.match(rf"^{PREFIX}(\d+)_", name)
        check(match is not None, f"{name} belongs to no island")
        if match:
            islands[int(match.group(1))][master.removeprefix("sg13g2_")] += 1
            members[int(match.group(1))].append(name)
    spares = {name for names in members.values() for name in names}
    used = set(Path(args.used).read_text().split()) if args.used else set()
    check(used <= spares, f"{len(used - spares)} used spares are not in the layout, such as {sorted(used - spares)[:3]}")
    used_islands = {int(re.match(rf"^{PREFIX}(\d+)_", name).group(1)) for name in used & spares}
    missing = [index for index in range(ISLANDS) if index not in islands]
    check(not missing, f"{len(missing)} of the plan's {ISLANDS} islands are missing: "
                       f"{', '.join(f'spare_{index}' for index in missing[:5])}")
    extra = [index for index in islands if index >= ISLANDS]
    check(not extra, f"{len(extra)} islands are not in the plan, such as spare_{extra[:1]}")
    for index, kinds in sorted(islands.items()):
        short = {kind: MIX[kind] - kinds[kind] for kind in MIX if kinds[kind] < MIX[kind]}
        check(not short, f"island spare_{index} lacks {short}")
    loose = sorted(name for name in spares if components[name][2] != "FIXED")
    check(not loose, f"{len(loose)} spares are not fixed, such as {loose[:3]}")

    # every input on a tie cell of the spares, at most eight to a tie
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    untied = []
    for name in sorted(spares):
        master = masters[name]
        if master in TIES:
            loads = [pin for pin in nets.get(net_of.get((name, TIES[master])), []) if pin[0] != name]
            island = int(re.match(rf"^{PREFIX}(\d+)_", name).group(1))
            check(loads or island in used_islands, f"tie cell {name} drives nothing")
            check(len(loads) <= TIE_FANOUT, f"tie cell {name} drives {len(loads)} inputs, over {TIE_FANOUT}")
            strays = [inst for inst, _ in loads if not inst.startswith(PREFIX)]
            check(not strays, f"tie cell {name} also drives {strays[:3]}")
            continue
        if name in used:
            # a used spare drives logic, and its open inputs stay on its island's ties
            outputs = [nets.get(net_of.get((name, pin)), []) for pin in cells[master]["outputs"]]
            check(any(len(pins) > 1 for pins in outputs), f"used spare {name} drives nothing")
            continue
        for pin in cells[master]["inputs"]:
            drivers = [inst for inst, output in nets.get(net_of.get((name, pin)), [])
                       if masters.get(inst) in TIES and output == TIES[masters[inst]]]
            if not (len(drivers) == 1 and drivers[0].startswith(PREFIX)):
                untied.append(f"{name}/{pin}")
    check(not untied, f"{len(untied)} spare inputs are not tied to a spare tie cell, such as {untied[:3]}")

    # off every clock tree
    trees = clock_nets(nets, masters, cells, marked)
    clocked = sorted(f"{inst}/{pin}" for net in trees for inst, pin in nets[net] if inst.startswith(PREFIX))
    check(not clocked, f"{len(clocked)} spare pins are on a clock tree, such as {clocked[:3]}")

    # an island in each gap of a channel's height between stacked SRAMs
    boxes = {}
    for index, names in members.items():
        corners = []
        for name in names:
            width, height = cells[masters[name]]["size"]
            x, y = components[name][1] or (0.0, 0.0)
            corners.append((x, y, x + width, y + height))
        boxes[index] = tuple(f(c[i] for c in corners) for i, f in ((0, min), (1, min), (2, max), (3, max)))
    macros = []
    for name, (master, location, _) in components.items():
        if master.startswith("RM_IHPSG13") and location:
            width, height = cells[master]["size"]
            macros.append((location[1], location[1] + height, location[0], location[0] + width))
    macros.sort()
    channels = 0
    for south, north in zip(macros, macros[1:]):
        west, east = max(south[2], north[2]), min(south[3], north[3])
        if north[0] - south[1] < CHANNEL_UM or west >= east:
            continue
        channels += 1
        inside = [index for index, box in boxes.items()
                  if box[1] >= south[1] and box[3] <= north[0] and box[0] >= west and box[2] <= east]
        check(inside, f"the channel from {south[1]:.2f} to {north[0]:.2f} um holds no island")

    # share of the cell area
    def area(master):
        return cells[master]["size"][0] * cells[master]["size"][1]

    spare_area = sum(area(masters[name]) for name in spares)
    cell_area = sum(area(master) for master in masters.values()
                    if not master.startswith("RM_IHPSG13") and not FILLER.match(master))
    share = spare_area / cell_area if cell_area else 0.0
    check(SHARE[0] <= share <= SHARE[1], f"spares take {100 * share:.2f}% of the cell area, outside "
                                         f"{100 * SHARE[0]:.0f}% to {100 * SHARE[1]:.0f}%")

    print(f"spares: {len(islands)} islands, {channels} channels between SRAMs, {len(spares)} cells, "
          f"{spare_area:.0f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 of cells")
    if used:
        print(f"spares used: {len(used)} in islands {', '.join(str(index) for index in sorted(used_islands))}")
    for master, count in sorted(Counter(masters[name] for name in spares).items()):
        print(f"  {master:18s} {count:5d} {count * area(master):9.1f} um2")

    if args.table:
        # with used spares, each is named with the net that it drives
        with open(args.table, "w") as stream:
            stream.write("island\tx_um\ty_um\twidth_um\theight_um\tcells" + ("\tused\n" if used else "\n"))
            for index in sorted(boxes):
                x0, y0, x1, y1 = boxes[index]
                contents = " ".join(f"sg13g2_{kind}:{count}" for kind, count in sorted(islands[index].items()))
                row = f"spare_{index}\t{x0:.2f}\t{y0:.2f}\t{x1 - x0:.2f}\t{y1 - y0:.2f}\t{contents}"
                if used:
                    joined = [f"{name}:{net_of[(name, pin)]}" for name in sorted(used & set(members[index]))
                              for pin in cells[masters[name]]["outputs"] if (name, pin) in net_of]
                    row += "\t" + (" ".join(joined) if joined else "-")
                stream.write(row + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("spare check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
