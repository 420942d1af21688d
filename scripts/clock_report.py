#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict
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
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if MODE_CLOCKS[mode].get(row["tree"]) == row["clock"]:
                arrivals[row["tree"]][row["pin"]] = float(row["arrival_ns"])
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="MODE:CORNER:FILE, as written by clock_arrivals.tcl")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    runs = {}
    for entry in args.arrivals:
        mode, corner, path = entry.split(":", 2)
        runs[mode, corner] = read_arrivals(path, mode)

    print(f"{'mode':8} {'corner':6} {'tree':9} {'sinks':>6} {'insertion':>10} {'skew':>7}")
    for (mode, corner), trees in sorted(runs.items()):
        for tree in GROUPS + ["register", "memory", "ring"]:
            values = list(trees.get(tree, {}).values())
            if values:
                print(f"{mode:8} {corner:6} {tree:9} {len(values):6d} {mean(values):10.3f} "
                      f"{max(values) - min(values):7.3f}")
            else:
                print(f"{mode:8} {corner:6} {tree:9} {0:6d} {'none':>10}")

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

    print("clock report: " + ("FAIL, " + str(len(failures)) + " failed" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
