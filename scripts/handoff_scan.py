#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

GROUPS = 3


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--ports", required=True, help="register pins that each scan port reaches in the layout")
    parser.add_argument("--out", required=True, help="table of the chains for the hand-off")
    parser.add_argument("--flops", required=True, help="table of every chain element for the hand-off")
    args = parser.parse_args()

    chains = defaultdict(list)
    with open(args.chains) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chains[int(row["chain"])].append(row)

    reaches = defaultdict(set)
    with open(args.ports) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            reaches[row["port"]].add((plain(row["instance"]), row["pin"]))

    failures = []
    table = []
    for chain in sorted(chains):
        rows = sorted(chains[chain], key=lambda row: int(row["position"]))
        groups = {int(row["group"]) for row in rows}
        if len(groups) != 1:
            failures.append(f"chain {chain} spans groups {sorted(groups)}")
        group = min(groups)
        flops = [row for row in rows if row["kind"] == "flop"]
        lockups = [row for row in rows if row["kind"] == "lockup"]
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"

        # the first flop shifts from scan_in, the last one drives scan_out
        first, last = plain(flops[0]["instance"]), plain(flops[-1]["instance"])
        if reaches[scan_in] != {(first, "SCD")}:
            failures.append(f"{scan_in} reaches {sorted(reaches[scan_in])[:3]}, not {first}/SCD")
        if reaches[scan_out] != {(last, "CLK")}:
            failures.append(f"{scan_out} is launched by {sorted(reaches[scan_out])[:3]}, not {last}")

        # group g shifts on test clock edges g + 1, g + 4 and so on after scan_en rises
        table.append([chain, group, len(flops), len(lockups), scan_in, scan_out, f"3k+{group + 1}", first, last])

    if sorted(chains) != list(range(len(chains))) or len(chains) % GROUPS:
        failures.append(f"chains {sorted(chains)} are not numbered from 0 in whole groups")

    with open(args.out, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "group", "flops", "lockup_latches", "scan_in", "scan_out", "shift_edge",
                         "first", "last"])
        writer.writerows(table)

    with open(args.flops, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "group", "position", "instance", "kind"])
        for chain in sorted(chains):
            for row in sorted(chains[chain], key=lambda row: int(row["position"])):
                writer.writerow([chain, row["group"], row["position"], plain(row["instance"]), row["kind"]])

    for group in range(GROUPS):
        lengths = [row[2] for row in table if row[1] == group]
        if lengths:
            print(f"group {group}: chains {', '.join(str(row[0]) for row in table if row[1] == group)}, "
                  f"{min(lengths)} to {max(lengths)} flops")
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan hand-off: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
