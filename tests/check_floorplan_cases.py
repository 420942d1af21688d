#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each case breaks one rule in a copy of a placed design; the check must fail
# on it with this message.
CASES = {
    "rotated_macro": ("macros: u_check/u_staging_0/u_macro is N", "rotate"),
    "pin_on_north_edge": ("pins: dma_rd_data[0] belongs on the west edge", "move_pin"),
    "unstitched_flop": ("is not fed by", "cut_chain"),
}


def rotate(text):
    return re.sub(r"(- u_check/u_staging_0/u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)


def move_pin(text):
    top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))
    return re.sub(r"(- dma_rd_data\[0\] .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+",
                  rf"\g<1>600000 {top}\2S", text, count=1, flags=re.S)


def cut_chain(text):
    # the first SCD pin of the netlist is taken off its net
    return re.sub(r" \( (\S+) SCD \)", "", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    good = Path(args.def_file).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", args.def_file] + args.check[1:],
                         capture_output=True, text=True)
    if run.returncode == 0:
        passed += 1
    else:
        failed += 1
        print(f"the placed design fails:\n{run.stdout}")

    for name, (message, mutation) in CASES.items():
        bad = globals()[mutation](good)
        if bad == good:
            failed += 1
            print(f"{name}: the placed design has nothing to break")
            continue
        path = out / f"{name}.def"
        path.write_text(bad)
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(path)] + args.check[1:],
                             capture_output=True, text=True)
        if run.returncode != 0 and message in run.stdout:
            passed += 1
            print(f"{name}: fails as it must")
        else:
            failed += 1
            print(f"{name}: not caught (exit {run.returncode})\n{run.stdout}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
