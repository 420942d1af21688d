#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_bench import CLOCK_GATE, escaped, read_gates  # noqa: E402

CONSTANTS = {"1'b0", "1'b1", "1'h0", "1'h1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to edit in place")
    parser.add_argument("--gate", help="clock gate instance, by default the first bank gate by name")
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    gates = read_gates(text)

    # The group gates tie their test input low, so only a gate whose test
    # input comes from logic is a bank gate.
    tied = CONSTANTS | set(re.findall(r"\.L_(?:LO|HI)\(([^()]*?)\s*\)", text))
    banks = sorted(name for name, pins in gates.items() if pins.get("SCE", "").strip() not in tied)
    if args.gate:
        if args.gate not in banks:
            raise SystemExit(f"{args.gate} is no {CLOCK_GATE} with a test input from logic")
        victim = args.gate
    elif banks:
        victim = banks[0]
    else:
        raise SystemExit(f"no {CLOCK_GATE} of the {len(gates)} in the netlist has a test input from logic")

    pattern = re.compile(rf"(\s{re.escape(escaped(victim))}\s*\([^;]*?\.SCE\()([^()]*?)(\s*\))")
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if not count:
        raise SystemExit(f"no test input on {victim}")
    path.write_text(text)
    print(f"fault: test input of {victim} tied low, one of {len(banks)} bank gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
