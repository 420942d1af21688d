#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter, defaultdict

from layout_def import Layout

# targets of the specification and the plan
GROUPS = 3
CHAINS_PER_GROUP = 8
CHAIN_BALANCE = 0.05
GROUP_SHARE = 0.10
SCAN_FLOP = "sg13g2_sdfrbpq"
# spare cells of the layout, which no chain takes
SPARE = "spare_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--def", dest="def_file", help="layout whose scan flops must all be in a chain")
    parser.add_argument("--groups-out", help="table of every flop and its group, for the hand-off")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    chains = defaultdict(list)
    group_of = {}
    seen = Counter()
    with open(args.chains) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chain, group = int(row["chain"]), int(row["group"])
            check(chain // CHAINS_PER_GROUP == group, f"{row['instance']} of chain {chain} is in group {group}")
            if row["kind"] != "flop":
                continue
            chains[chain].append(row["instance"])
            seen[row["instance"]] += 1
            group_of[row["instance"]] = group

    check(sorted(chains) == list(range(GROUPS * CHAINS_PER_GROUP)),
          f"{len(chains)} chains, not {GROUPS * CHAINS_PER_GROUP}")
    twice = [name for name, count in seen.items() if count > 1]
    check(not twice, f"{len(twice)} flops are in more than one chain, such as {twice[:3]}")

    total = len(group_of)
    for group in range(GROUPS):
        lengths = [len(chains[c]) for c in range(group * CHAINS_PER_GROUP, (group + 1) * CHAINS_PER_GROUP)]
        flops = sum(lengths)
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        share = flops / total if total else 0.0
        print(f"group {group}: {flops} flops ({100 * share:.1f}%), chains of {min(lengths)} to {max(lengths)}, "
              f"{100 * spread:.1f}% apart")
        check(spread <= CHAIN_BALANCE, f"group {group}: chain lengths {100 * spread:.1f}% apart, "
                                       f"over {100 * CHAIN_BALANCE:.0f}%")
        check(abs(share - 1 / GROUPS) <= GROUP_SHARE / GROUPS,
              f"group {group}: {100 * share:.1f}% of the flops, not a third within {100 * GROUP_SHARE:.0f}%")

    if args.def_file:
        layout = Layout(args.def_file)
        placed = {name.replace("\\", "") for name, (master, _) in layout.components.items()
                  if master.startswith(SCAN_FLOP) and not name.startswith(SPARE)}
        listed = {name.replace("\\", "") for name in group_of}
        check(placed == listed, f"{len(placed - listed)} scan flops of the layout have no group, "
                                f"{len(listed - placed)} chain entries are not in the layout")
        print(f"layout: {len(placed)} scan flops, all in the chain file" if placed == listed else
              f"layout: {len(placed)} scan flops against {len(listed)} in the chain file")

    if args.groups_out:
        with open(args.groups_out, "w") as stream:
            stream.write("instance\tgroup\n")
            for name in sorted(group_of):
                stream.write(f"{name}\t{group_of[name]}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("chain balance: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
