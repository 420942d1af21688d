#!/usr/bin/env python3
"""Ten worst setup and hold endpoints of each mode, from two sign-off runs."""
import argparse
import pathlib
import sys

MODES = ["func", "mbist", "shift", "capture"]
SIDES = {"setup": ("max", "slow_1p08V_125C"), "hold": ("min", "fast_1p32V_m40C")}


def endpoints(run, mode, side):
    delay, corner = SIDES[side]
    table = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"FAIL no timing table {table}")
    found = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 7:
            sys.exit(f"FAIL unparsed line in {table}: {line}")
        found.append((float(fields[4]), fields[2], fields[5], fields[6]))
    if not found:
        sys.exit(f"FAIL no {side} slack in {table}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="earlier sign-off output folder")
    parser.add_argument("--after", required=True, help="later sign-off output folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--loss", type=float, default=0.1, help="loss in ns that needs a reason")
    args = parser.parse_args()

    losses = []
    for mode in MODES:
        for side in SIDES:
            before = endpoints(args.before, mode, side)
            after = endpoints(args.after, mode, side)
            earlier = {}
            for slack, check, end, _ in before:
                earlier.setdefault((check, end), slack)
            print(f"{mode} {side}: worst {after[0][0]:+.3f} ns against {before[0][0]:+.3f} ns")
            for slack, check, end, start in after[:args.count]:
                old = earlier.get((check, end))
                change = "new" if old is None else f"{slack - old:+.3f}"
                mark = "*" if old is not None and slack < old - args.loss else " "
                if mark == "*":
                    losses.append(f"{mode} {side} {end}")
                print(f" {mark}{slack:+.3f}  {change:>7}  {check:<13} {start} -> {end}")
            if after[0][0] < before[0][0] - args.loss:
                losses.append(f"{mode} {side} worst")
    if losses:
        print("loss over %.2f ns (marked *): %s" % (args.loss, ", ".join(losses)))
    else:
        print("no loss over %.2f ns among the worst endpoints" % args.loss)


if __name__ == "__main__":
    main()
