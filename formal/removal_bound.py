#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
CLUSTER = FORMAL / "ccm_command_cluster.sv"
MODELS = FORMAL / "ccm_sram_formal.sv"
TOP = "ccm_command_cluster"
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+),?\s*$")


def read_side(name, rtl, work, probe=None, free_macros=False):
    files = [rtl / "ccm_pkg.sv"] + sorted(f for f in rtl.glob("*.sv") if f.name != "ccm_pkg.sv")
    files += [CLUSTER, MODELS]
    script = f"read_slang --ignore-assertions --top {TOP} {' '.join(map(str, files))}; hierarchy -top {TOP}; "

    # A macro without its model reads any value at every cycle, so a fact
    # proved this way holds whatever the SRAMs contain.
    if free_macros:
        script += "blackbox RM_IHPSG13_*; "
    script += f"proc; flatten; hierarchy -top {TOP}; "
    if free_macros:
        script += "delete t:RM_IHPSG13_*; setundef -undriven -anyseq; "
    script += f"opt_clean; rename {TOP} {name}; "
    if probe:
        script += f"cd {name}; rename {probe} probe; cd ..; expose w:probe; "
    script += f"write_rtlil {name}.il"
    with open(work / f"{name}.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT, check=True)


def write_bench(work, reset_cycles, sides, probe, never):
    ports = [PORT.match(line).groups() for line in CLUSTER.read_text().splitlines() if PORT.match(line)]
    inputs = [(width or "", name) for kind, width, name in ports if kind == "input"]
    outputs = [(width or "", name) for kind, width, name in ports if kind == "output"]
    lines = ["module removal_bound ("]
    lines += [",\n".join(f"  input logic {width} {name}" for width, name in inputs)]
    lines += [");", ""]
    if probe:
        outputs.append(("[31:0]", "probe"))
    for side in sides:
        lines += [f"  logic {width} {side}_{name};" for width, name in outputs]
    for side in sides:
        connections = [f".{name}({name})" for _, name in inputs] + [f".{name}({side}_{name})" for _, name in outputs]
        lines += ["", f"  {side} u_{side} (", ",\n".join(f"    {item}" for item in connections), "  );"]
    lines += ["",
              "  logic [3:0] cycle = 4'd0;",
              "  always_ff @(posedge clk) begin",
              "    if (cycle != 4'd15) begin",
              "      cycle <= cycle + 4'd1;",
              "    end",
              "  end",
              "",
              "  always_comb begin",
              "    assume (test_mode == 1'b0);",
              f"    if (cycle < 4'd{reset_cycles}) begin",
              "      assume (!rst_n);",
              "    end"]
    if probe:
        lines += [f"    assert (candidate_probe != {never});"]
    else:
        lines += [f"    assert (golden_{name} == candidate_{name});" for _, name in outputs]
    lines += ["  end", "", "endmodule", ""]
    (work / "removal_bound.sv").write_text("\n".join(lines))


def write_job(work, depth, budget, sides, engine, probe):
    mode = "prove" if engine == "pdr" else "bmc"

    # A trace of a few hundred cycles is written by simulation, because the
    # solver that writes it by default takes minutes for each cycle here.
    replay = "vcd_sim on" if probe else ""
    (work / "removal_bound.sby").write_text(f"""[options]
mode {mode}
depth {depth}
timeout {budget}
multiclock off
{replay}

[engines]
abc {engine}

[script]
{chr(10).join(f"read_rtlil {side}.il" for side in sides)}
read_verilog -formal -sv removal_bound.sv
prep -top removal_bound
setundef -init -zero

[files]
{chr(10).join(f"{side}.il" for side in sides)}
removal_bound.sv
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("golden", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--probe", help="a net of the candidate, checked alone instead of the comparison")
    parser.add_argument("--never", type=int, default=1, help="the value that the probe must never take")
    parser.add_argument("--engine", choices=["bmc3", "pdr"], default="bmc3")
    parser.add_argument("--free-macros", action="store_true")
    args = parser.parse_args()

    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()
    sides = ("candidate",) if args.probe else ("golden", "candidate")
    try:
        if not args.probe:
            read_side("golden", args.golden.resolve(), work, free_macros=args.free_macros)
        read_side("candidate", args.candidate.resolve(), work, args.probe, args.free_macros)
    except subprocess.CalledProcessError as error:
        print(f"no answer: reading the RTL failed ({error})")
        return 2
    write_bench(work, args.reset_cycles, sides, args.probe, args.never)
    write_job(work, args.depth, args.budget, sides, args.engine, args.probe)

    with open(work / "sby.log", "w") as log:
        run = subprocess.run(["sby", "-f", "removal_bound.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = (work / "sby.log").read_text()
    frames = [int(frame) for frame in re.findall(r"engine_0: (\d+) \+ :", text)]
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    status = status[-1] if status else "ERROR"
    cleared = max(frames) if frames else -1
    asserted = re.findall(r"asserted in frame (\d+)", text)
    failing = int(asserted[-1]) if asserted else cleared + 1

    if status == "PASS" and args.engine == "pdr":
        print(f"{args.probe} never takes {args.never}, proved, {seconds:.0f} s")
        return 0
    if status == "PASS" and args.probe:
        print(f"{args.probe} does not take {args.never} in cycles 0 to {args.depth - 1}, {seconds:.0f} s")
        return 0
    if status == "PASS":
        print(f"no difference in cycles 0 to {args.depth - 1} from reset, {seconds:.0f} s")
        return 0
    if status == "FAIL" and args.probe:
        trace = next(work.glob("removal_bound/engine_0/trace*.vcd"), None)
        print(f"{args.probe} takes {args.never} at cycle {failing} from reset, trace {trace}, {seconds:.0f} s")
        return 1
    if status == "FAIL":
        bench = (work / "removal_bound.sv").read_text().splitlines()
        lines = sorted(set(int(line) for line in re.findall(r"Assert failed in removal_bound: removal_bound.sv:(\d+)", text)))
        failed = [re.sub(r"^.*golden_(\w+) ==.*$", r"\1", bench[line - 1]) for line in lines]
        trace = next(work.glob("removal_bound/engine_0/trace*.vcd"), None)
        print(f"difference at cycle {failing}, {' '.join(failed[:4])}, trace {trace}, {seconds:.0f} s")
        return 1
    if args.engine == "pdr":
        print(f"no answer ({status}, sby exit {run.returncode}), {seconds:.0f} s")
    else:
        print(f"no answer ({status}, sby exit {run.returncode}): nothing found in cycles 0 to {cleared}, {seconds:.0f} s")
    return 2


if __name__ == "__main__":
    sys.exit(main())
