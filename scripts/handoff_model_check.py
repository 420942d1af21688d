#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Largest difference allowed between the model, timed as the chip times it,
# and the flat layout: a fifth of the hold uncertainty.
TOLERANCE_NS = 0.010

INTERFACES = [
    ("DMA read", "dma_rd_"),
    ("DMA write", "dma_wr_"),
    ("context", "ctx_"),
    ("event", "evt_"),
    ("register", "reg_"),
    ("scan enable", "scan_en"),
    ("scan phase", "scan_phase"),
    ("scan chain", "scan_"),
]

# worst value of each figure: the latest setup, hold and output, the earliest output
WORST = {"setup": max, "hold": max, "output_late": max, "output_early": min,
         "insertion_early": min, "insertion_late": max, "setup_ideal": max, "hold_ideal": max}

# Flat input figures with every input at zero slew. The model is timed with
# the other inputs at their slew limit, so it may lie above these by any
# amount, but never below by more than the tolerance.
IDEAL = "_ideal"


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            value = None if row["ns"] == "none" else float(row["ns"])
            figures[(row["figure"], row["port"], row["clock"])] = value
    return figures


def derates(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-net_delay" not in words:
            for side in ("early", "late"):
                if f"-{side}" in words:
                    found[side] = float(words[-1])
    return found.get("early", 1.0), found.get("late", 1.0)


def clock_tree_arcs(liberty, clocks, early, late):
    """First entry (no input slew) of each clock pin's clock tree arcs, derated."""
    text = Path(liberty).read_text()
    figures = {}
    for clock in clocks:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            continue
        depth, end = 0, text.index("{", start)
        for end in range(end, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[start:end]
        for figure, kind, factor in (("insertion_early", "min", early), ("insertion_late", "max", late)):
            match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([-\d.eE]+)",
                              body)
            if match:
                figures[(figure, clock, clock)] = float(match.group(1)) * factor
    return figures


def interface_of(port):
    return next((title for title, prefix in INTERFACES if port.startswith(prefix)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", nargs=5, action="append", required=True,
                        metavar=("NAME", "FLAT", "MODEL", "LIBERTY", "SDC"),
                        help="port timing of the flat layout and of the model, the model and its constraints")
    args = parser.parse_args()

    failures = []
    for name, flat_path, model_path, liberty, sdc in args.model:
        flat = read_figures(flat_path)
        ideal = {key: flat.pop(key) for key in [key for key in flat if key[0].endswith(IDEAL)]}
        if not ideal:
            failures.append(f"{name}: {flat_path} has no figures with ideal inputs")
        model = read_figures(model_path)
        clocks = sorted({key[2] for key in flat if key[0].startswith("insertion")})
        model.update(clock_tree_arcs(liberty, clocks, *derates(sdc)))

        # the same paths must exist in both
        for key in sorted(set(flat) | set(model)):
            if (flat.get(key) is None) != (model.get(key) is None):
                failures.append(f"{name}: {' '.join(key)} is {flat.get(key, 'missing')} flat "
                                f"and {model.get(key, 'missing')} in the model")

        print(f"{name}, ns: worst flat, worst model, largest difference")
        rows = {}
        for key, value in list(flat.items()) + list(ideal.items()):
            figure, port, clock = key
            plain = (figure.removesuffix(IDEAL), port, clock)
            if value is None or model.get(plain) is None:
                continue
            group = clock if figure.startswith("insertion") else interface_of(port)
            rows.setdefault((figure, group), []).append((value, model[plain], port))
        for (figure, group), values in sorted(rows.items()):
            pick = WORST[figure]
            difference = max(values, key=lambda entry: abs(entry[1] - entry[0]))
            print(f"  {figure:16} {group:12} {pick(v[0] for v in values):8.3f} {pick(v[1] for v in values):8.3f} "
                  f"{difference[1] - difference[0]:+8.4f}  ({difference[2]})")
            if figure.endswith(IDEAL):
                lowest = min(values, key=lambda entry: entry[1] - entry[0])
                if lowest[1] - lowest[0] < -TOLERANCE_NS:
                    failures.append(f"{name}: {figure.removesuffix(IDEAL)} of {lowest[2]} is {lowest[0]:.4f} flat "
                                    f"with ideal inputs and {lowest[1]:.4f} in the model")
            elif abs(difference[1] - difference[0]) > TOLERANCE_NS:
                failures.append(f"{name}: {figure} of {difference[2]} is {difference[0]:.4f} flat and "
                                f"{difference[1]:.4f} in the model")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("timing model against flat timing: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
