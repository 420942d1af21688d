#!/usr/bin/env python3
"""A rebuilt abstract against a released one: geometry equal, antenna figures counted."""
import argparse
import difflib
import sys


def split(path):
    geometry, antenna = [], []
    for line in open(path):
        (antenna if "ANTENNA" in line else geometry).append(line)
    if not any(line.startswith("MACRO") for line in geometry):
        sys.exit(f"abstract: FAIL, no MACRO in {path}")
    return geometry, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--built", required=True)
    parser.add_argument("--moved-pin", help="write a copy of --built with this pin's first rectangle moved 1 um to FILE")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.moved_pin:
        lines = open(args.built).read().split("\n")
        inside = False
        for index, line in enumerate(lines):
            if line.strip() == f"PIN {args.moved_pin}":
                inside = True
            elif inside and line.strip().startswith("RECT"):
                words = line.split()
                words[2] = f"{float(words[2]) + 1.0:.3f}"
                words[4] = f"{float(words[4]) + 1.0:.3f}"
                lines[index] = line[:len(line) - len(line.lstrip())] + " ".join(words)
                break
        else:
            sys.exit(f"no pin {args.moved_pin} with a rectangle")
        open(args.out, "w").write("\n".join(lines))
        return

    reference, reference_antenna = split(args.reference)
    built, built_antenna = split(args.built)
    # the first line names the maker and the run
    if reference[1:] != built[1:]:
        for line in list(difflib.unified_diff(reference[1:], built[1:], n=0))[:20]:
            print(line.rstrip())
        print("abstract: FAIL, outline, pins, layers or obstructions differ from the reference")
        sys.exit(1)
    changed = sum(1 for line in difflib.ndiff(reference_antenna, built_antenna) if line.startswith("+ "))
    print(f"abstract: PASS, outline, pins, layers and obstructions equal to the reference; "
          f"{changed} of {len(built_antenna)} antenna lines differ")


if __name__ == "__main__":
    main()
