#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each case breaks one rule of the spares in a copy of the final layout; the
# check must fail on it with this message.
CASES = {
    "untied_input": ("spare inputs are not tied", "untie"),
    "flop_on_clock_tree": ("spare pins are on a clock tree", "clock_flop"),
    "missing_island": ("islands are missing: spare_7", "drop_island"),
    "share_over_range": ("of the cell area, outside", "drop_logic"),
}


def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    end = text.index("END NETS", start)
    return start, end


def untie(text):
    # the first input of island 0's first NAND leaves its tie net
    return re.sub(r" \( spare_0_nand2_1_0 A \)", "", text, count=1)


def clock_flop(text):
    # island 0's flop moves from its tie net onto the net of a placed
    # register's clock pin
    start, end = net_entries(text)
    nets = text[start:end]
    nets = re.sub(r" \( spare_0_sdfrbpq_1_0 CLK \)", "", nets, count=1)
    nets = re.sub(r"(- \S+ .*?\( (?!spare_)\S+ CLK \))", r"\1 ( spare_0_sdfrbpq_1_0 CLK )", nets, count=1,
                  flags=re.S)
    return text[:start] + nets + text[end:]


def drop_island(text):
    return re.sub(r"^ *- spare_7_\S+ .*?;\n", "", text, flags=re.M | re.S)


def drop_logic(text):
    # every second cell that is no spare, SRAM or fill is taken out, which
    # about doubles the spares' share
    kept = []
    count = 0
    start = re.search(r"^COMPONENTS \d+ ;\n", text, re.M).end()
    end = text.index("END COMPONENTS", start)
    for entry in re.findall(r" *- .*?;\n", text[start:end], re.S):
        name, master = entry.split()[1:3]
        if name.startswith("spare_") or master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap")):
            kept.append(entry)
            continue
        count += 1
        if count % 2:
            kept.append(entry)
    return text[:start] + "".join(kept) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    good = Path(args.def_file).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, "scripts/spare_check.py"] + args.check[1:]
    passed = failed = 0

    run = subprocess.run(command + ["--def", args.def_file], capture_output=True, text=True)
    if run.returncode == 0:
        passed += 1
    else:
        failed += 1
        print(f"the final layout fails:\n{run.stdout}{run.stderr}")

    for name, (message, mutation) in CASES.items():
        bad = globals()[mutation](good)
        if bad == good:
            failed += 1
            print(f"{name}: the final layout has nothing to break")
            continue
        path = out / f"{name}.def"
        path.write_text(bad)
        run = subprocess.run(command + ["--def", str(path)], capture_output=True, text=True)
        if run.returncode != 0 and message in run.stdout:
            passed += 1
            print(f"{name}: " + next(line for line in run.stdout.splitlines() if message in line))
        else:
            failed += 1
            print(f"{name}: not caught (exit {run.returncode})\n{run.stdout}{run.stderr}")

    print(f"spare cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
