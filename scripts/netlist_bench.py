#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 24
# The wide data buses carry their valid's qualification and may be unknown
# after reset; every other output is a control output.
DATA_WIDTH = 32
MACRO_ENABLES = ["A_MEN", "A_BIST_EN", "A_BIST_MEN"]


def read_ports(text, top):
    header = re.search(rf"^module {top} \(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise SystemExit(f"netlist: no module {top}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);", header.group(1), re.M):
        ports.append((direction, int(width) + 1 if width else 1, name))
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_macros(text):
    """Instance name and the nets on its enable pins, for each SRAM."""
    macros = {}
    for match in re.finditer(r"^\s*(RM_IHPSG13_\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(A_\w+)\(([^()]*?)\s*\)", match.group(3)))
        macros[name] = {pin: pins[pin] for pin in MACRO_ENABLES}
    return macros


def read_chains(path):
    lengths = defaultdict(int)
    members = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "flop":
                lengths[int(row["chain"])] += 1
                members[int(row["chain"])].append(row["instance"])
    return [lengths[chain] for chain in range(CHAINS)], members


def net_reference(net):
    net = net.strip()
    if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
        return net
    return "dut." + (net if not net.startswith("\\") else net + " ")


def write_include(args, text):
    ports = read_ports(text, args.top)
    macros = read_macros(text)
    lengths, _ = read_chains(args.chains)
    lines = ["// ports"]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire {vector}{name};")
    lines.append("")
    lines.append("// chains")
    lines.append(f"localparam int CHAINS = {CHAINS};")
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};")
    lines.append(f"localparam int LONGEST_CHAIN = {max(lengths)};")
    lines.append("")
    lines.append("// SRAM enables that test mode holds low")
    enables = [(f"{name}/{pin}", net) for name, pins in sorted(macros.items()) for pin, net in pins.items()]
    lines.append(f"localparam int ENABLES = {len(enables)};")
    lines.append(f"wire [ENABLES-1:0] macro_enables = {{{', '.join(net_reference(net) for _, net in enables)}}};")
    lines.append(f"string enable_names [ENABLES] = '{{{', '.join(chr(34) + label + chr(34) for label, _ in enables)}}};")
    lines.append("")
    lines.append("// control outputs")
    controls = [(name, width) for direction, width, name in ports if direction == "output" and width < DATA_WIDTH]
    total = sum(width for _, width in controls)
    lines.append(f"localparam int CONTROLS = {total};")
    lines.append(f"wire [CONTROLS-1:0] control_outputs = {{{', '.join(name for name, _ in controls)}}};")
    labels = [f"{name}[{bit}]" if width > 1 else name for name, width in controls for bit in reversed(range(width))]
    lines.append(f"string control_names [CONTROLS] = '{{{', '.join(chr(34) + label + chr(34) for label in labels)}}};")
    Path(args.include).write_text("\n".join(lines) + "\n")
    print(f"netlist bench: {len(ports)} ports, {len(macros)} SRAMs, chains of {min(lengths)} to {max(lengths)}, "
          f"{total} control output bits")


def break_chain(text, chains_file, chain):
    """Ties the scan input of the middle flop of a chain low."""
    _, members = read_chains(chains_file)
    victim = members[chain][len(members[chain]) // 2].replace("\\", "")
    pattern = re.compile(rf"(\s{re.escape(escaped(victim))}\s*\(.*?\.SCD\()([^()]*?)(\s*\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + "1'b0" + m.group(3), text, count=1)
    if not count:
        raise SystemExit(f"netlist: no scan input on {victim}")
    print(f"netlist fault: scan input of {victim}, flop {len(members[chain]) // 2 + 1} of chain {chain}, tied low")
    return text


def force_unknown(text, port):
    """Drives an output port with x in place of its cell."""
    pattern = re.compile(rf"(\.(?:X|Y|Q|L_HI|L_LO)\()({re.escape(port)})(\s*\))")
    text, count = pattern.subn(lambda m: m.group(1) + port + "_open" + m.group(3), text, count=1)
    if not count:
        raise SystemExit(f"netlist: no cell drives {port}")
    text = re.sub(r"^(\s*)endmodule", rf"\1wire {port}_open;\n\1assign {port} = 1'bx;\n\1endmodule", text, count=1,
                  flags=re.M)
    print(f"netlist fault: {port} driven with x")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="xhci_ccm")
    parser.add_argument("--include", required=True, help="include file for the benches")
    parser.add_argument("--faulty", help="copy of the netlist with a fault")
    parser.add_argument("--break-chain", type=int, help="chain whose middle link the copy loses")
    parser.add_argument("--force-x", help="output port that the copy drives with x")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    write_include(args, text)
    if args.faulty:
        if args.break_chain is not None:
            text = break_chain(text, args.chains, args.break_chain)
        if args.force_x:
            text = force_unknown(text, args.force_x)
        Path(args.faulty).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
