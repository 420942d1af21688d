#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import defaultdict
from pathlib import Path
from statistics import mean

# targets of the specification and the plan, in ns
MEMORY_LEAD = (0.8, 1.0)
PORT_WINDOW = 0.3
# The group trees clock the same functional paths in every mode; a third of
# the port window is left for the offset between them.
GROUP_AGREEMENT = 0.1
GROUPS = ["group0", "group1", "group2"]
# the clock that each tree carries in each mode
MODE_CLOCKS = {
    "func": {"group0": "core_clk", "group1": "core_clk", "group2": "core_clk", "memory": "core_clk",
             "register": "reg_clk", "ring": "test_clk"},
    "capture": {tree: "test_clk" for tree in GROUPS + ["memory", "register", "ring"]},
}


def read_arrivals(path, mode):
    arrivals = defaultdict(dict)
    gates = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if MODE_CLOCKS[mode].get(row["tree"]) == row["clock"]:
                arrivals[row["tree"]][row["pin"]] = float(row["arrival_ns"])
                if row.get("gate"):
                    gates[row["pin"]] = row["gate"]
    return arrivals, gates


def cells_file(path):
    return path[:-len(".tsv")] + ".cells.tsv" if path.endswith(".tsv") else path + ".cells.tsv"


def power_by_level(cells_path, power_path):
    levels = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    found = 0
    power = {}
    if power_path and Path(power_path).exists():
        with open(power_path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["total_w"]))
    with open(cells_path) as stream:
        cells = list(csv.DictReader(stream, delimiter="\t"))
    for cell in cells:
        level = levels[cell["tree"], int(cell["level"])]
        level[0] += 1
        # the timer escapes brackets in instance names, the power report does not
        name = cell["instance"].replace("\\", "")
        if name in power:
            found += 1
            for index, value in enumerate(power[name]):
                level[index + 1] += value * 1e3
    print()
    if power:
        print(f"clock cells by level, with power on the sign-off workload ({found} of {len(cells)} cells in {power_path})")
        print(f"{'tree':9} {'level':>5} {'cells':>6} {'internal':>9} {'switching':>9} {'total/mW':>9}")
    else:
        print("clock cells by level; power by level needs the sign-off power run's power/instances.tsv "
              f"(CLOCK_POWER_FILE, now {power_path or 'unset'})")
        print(f"{'tree':9} {'level':>5} {'cells':>6}")
    for (tree, level), (count, internal, switching, total) in sorted(levels.items()):
        if power:
            print(f"{tree:9} {level:5d} {count:6d} {internal:9.3f} {switching:9.3f} {total:9.3f}")
        else:
            print(f"{tree:9} {level:5d} {count:6d}")
    if power:
        sums = [sum(level[index] for level in levels.values()) for index in range(4)]
        print(f"{'all':9} {'':5} {sums[0]:6d} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:9.3f}")
        if found < len(cells):
            print(f"note: {len(cells) - found} clock cells are missing from the power report, "
                  "which is then of another layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="MODE:CORNER:FILE, as written by clock_arrivals.tcl")
    parser.add_argument("--power", default=os.environ.get("CLOCK_POWER_FILE", ""),
                        help="power/instances.tsv of the sign-off power run on the same layout")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    runs = {}
    gated = {}
    cells = None
    for entry in args.arrivals:
        mode, corner, path = entry.split(":", 2)
        runs[mode, corner], gates = read_arrivals(path, mode)
        gated.update(gates)
        if cells is None and Path(cells_file(path)).exists():
            cells = cells_file(path)

    # Skew and insertion count every flop, gated or not. The gated columns give
    # the flops behind bank gates and the spread of their subtrees' means
    # against the group's ungated flops.
    print(f"{'mode':8} {'corner':6} {'tree':9} {'sinks':>6} {'insertion':>10} {'skew':>7} "
          f"{'gated':>6} {'subtrees':>8} {'offsets':>15}")
    for (mode, corner), trees in sorted(runs.items()):
        for tree in GROUPS + ["register", "memory", "ring"]:
            pins = trees.get(tree, {})
            values = list(pins.values())
            if not values:
                print(f"{mode:8} {corner:6} {tree:9} {0:6d} {'none':>10}")
                continue
            line = f"{mode:8} {corner:6} {tree:9} {len(values):6d} {mean(values):10.3f} {max(values) - min(values):7.3f}"
            subtrees = defaultdict(list)
            for pin, value in pins.items():
                subtrees[gated.get(pin)].append(value)
            ungated = subtrees.pop(None, [])
            if subtrees and ungated:
                offsets = [mean(members) - mean(ungated) for members in subtrees.values()]
                line += (f" {sum(len(members) for members in subtrees.values()):6d} {len(subtrees):8d}"
                         f" {min(offsets):+7.3f} {max(offsets):+7.3f}")
            print(line)

    for (mode, corner), trees in sorted(runs.items()):
        label = f"{mode}, {corner}"
        if any(not trees.get(tree) for tree in GROUPS + ["register", "memory", "ring"]):
            missing = [tree for tree in GROUPS + ["register", "memory", "ring"] if not trees.get(tree)]
            check(False, f"{label}: no arrivals for {', '.join(missing)}")
            continue
        means = {tree: mean(pins.values()) for tree, pins in trees.items()}
        registers = [t for pins in (trees[g] for g in GROUPS) for t in pins.values()]
        register_mean = mean(registers)
        spread = max(means[g] for g in GROUPS) - min(means[g] for g in GROUPS)
        check(spread <= GROUP_AGREEMENT, f"{label}: group trees' means {spread:.3f} ns apart "
                                         f"(at most {GROUP_AGREEMENT})")
        lead = register_mean - means["memory"]
        if mode == "func" and corner == "slow":
            check(MEMORY_LEAD[0] <= lead <= MEMORY_LEAD[1],
                  f"{label}: memory clock leads the mean register arrival by {lead:.3f} ns "
                  f"({MEMORY_LEAD[0]} to {MEMORY_LEAD[1]})")
        else:
            print(f"note {label}: memory clock leads the mean register arrival by {lead:.3f} ns")
        if mode == "capture":
            offset = means["register"] - register_mean
            check(abs(offset) <= PORT_WINDOW, f"{label}: register tree {offset:+.3f} ns from the group "
                                              f"trees' mean (within {PORT_WINDOW})")
            # scan_en reaches every register in capture, so each is on a port path
            every = {pin: t for tree in GROUPS + ["register", "ring"] for pin, t in trees[tree].items()}
            center = mean(every.values())
            worst = max(every, key=lambda pin: abs(every[pin] - center))
            check(abs(every[worst] - center) <= PORT_WINDOW,
                  f"{label}: every register within {PORT_WINDOW} ns of the mean test_clk arrival "
                  f"{center:.3f} (furthest {every[worst] - center:+.3f}, {worst})")

    if cells:
        power_by_level(cells, args.power)

    print("clock report: " + ("FAIL, " + str(len(failures)) + " failed" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
