#!/usr/bin/env python3
"""The bench files of design.json must be those of tb/bench.f, in order."""
import argparse
import json
import sys


def bench_f_files(path, macro_models):
    files = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//") or line.startswith("+"):
            continue
        if line.startswith("$PDK_ROOT") or line in macro_models:
            continue
        files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tb/bench.f")
    parser.add_argument("--macro-model", action="append", default=["tb/ccm_sram_models.sv"],
                        help="bench.f entry that sign-off takes from [[macro]] model instead")
    args = parser.parse_args()

    listed = json.load(open(args.design))["bench"]["files"]
    compiled = bench_f_files(args.bench, set(args.macro_model))
    if listed != compiled:
        only_design = [f for f in listed if f not in compiled]
        only_bench = [f for f in compiled if f not in listed]
        print(f"bench list: FAIL, {args.design} and {args.bench} differ")
        print(f"  only in {args.design}: {only_design}")
        print(f"  only in {args.bench}: {only_bench}")
        if not only_design and not only_bench:
            print("  same files in another order")
        sys.exit(1)
    print(f"bench list: PASS, {len(listed)} files in both")


if __name__ == "__main__":
    main()
