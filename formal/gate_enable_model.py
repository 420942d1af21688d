#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "genvar"}


class Token:
    def __init__(self, text, start, end):
        self.text = text
        self.start = start
        self.end = end


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup not in ("space", "comment"):
            tokens.append(Token(match.group(), match.start(), match.end()))
    return tokens


def closing(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text in "([{":
            depth += 1
        elif tokens[position].text in ")]}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("unbalanced brackets in the netlist")


def net_key(tokens):
    return " ".join(token.text for token in tokens)


def net_text(text, tokens):
    # an escaped name ends at white space, so every net is written with a space after it
    return text[tokens[0].start:tokens[-1].end] + " "


def read_modules(tokens):
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index].text != "module":
            index += 1
            continue
        name = tokens[index + 1].text
        body = index + 2
        while tokens[body].text != ";":
            body = closing(tokens, body) + 1 if tokens[body].text == "(" else body + 1
        end = body
        while tokens[end].text != "endmodule":
            end += 1
        modules[name] = (index, body + 1, end)
        index = end + 1
    return modules


def read_items(tokens, first, last):
    instances = []
    assigned = []
    index = first
    while index < last:
        word = tokens[index]
        if word.text in DECLARATIONS:
            end = index
            while tokens[end].text != ";":
                end += 1
            if word.text == "assign":
                assigned.append(tokens[index + 1:end])
            index = end + 1
            continue
        position = index + 1
        if tokens[position].text == "#":
            position = closing(tokens, position + 1) + 1
        instance = Instance(word.text, tokens[position].text.rstrip(), word.start, None)
        position += 1
        if tokens[position].text == "[":
            position = closing(tokens, position) + 1
        stop = closing(tokens, position)
        cursor = position + 1
        while cursor < stop:
            if tokens[cursor].text == ".":
                pin = tokens[cursor + 1].text
                right = closing(tokens, cursor + 2)
                instance.pins[pin] = (cursor + 3, right)
                cursor = right + 1
            elif tokens[cursor].text == ",":
                cursor += 1
            else:
                sys.exit(f"{instance.name}: positional connections are not read")
        if tokens[stop + 1].text != ";":
            sys.exit(f"{instance.name}: expected ';' after the connections")
        instance.end = tokens[stop + 1].end
        instances.append(instance)
        index = stop + 2
    return instances, assigned


def main():
    parser = argparse.ArgumentParser(description="Replace every bank clock gate of a flat netlist by an enable model.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="the gate wrapper, kept as a module of the netlist")
    parser.add_argument("--gate-pins", nargs=3, default=["clk", "enable", "gated_clk"], metavar=("CLOCK", "ENABLE", "GATED"))
    parser.add_argument("--mux", nargs=5, required=True, metavar=("CELL", "ZERO", "ONE", "SELECT", "OUT"))
    parser.add_argument("--flop-pins", nargs=3, default=["CLK", "D", "Q"], metavar=("CLOCK", "DATA", "OUT"))
    parser.add_argument("--list", help="where to write each gate with its flops")
    parser.add_argument("--unpack", action="append", default=[], metavar="REGISTER:WIDTH",
                        help="packed arrays of the candidate whose flops the reference names by entry and bit")
    args = parser.parse_args()

    text = open(args.netlist).read()
    tokens = tokenize(text)
    modules = read_modules(tokens)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    # Kept modules can be copied under new names, so a copy counts as the wrapper too.
    wrappers = {name for name in modules if re.fullmatch(re.escape(args.gate) + r"(\W.*)?", name)}
    _, first, last = modules[args.top]
    instances, assigned = read_items(tokens, first, last)

    clock_pin, enable_pin, gated_pin = args.gate_pins
    flop_clock, flop_data, flop_out = args.flop_pins
    mux_cell, mux_zero, mux_one, mux_select, mux_out = args.mux

    def pin_key(instance, pin):
        first_token, last_token = instance.pins[pin]
        return net_key(tokens[first_token:last_token])

    def pin_text(instance, pin):
        first_token, last_token = instance.pins[pin]
        if first_token == last_token:
            return None
        return net_text(text, tokens[first_token:last_token])

    # gated clocks and the pins they reach
    gates = [instance for instance in instances if instance.cell in wrappers]
    readers = {}
    for instance in instances:
        for pin, (first_token, last_token) in instance.pins.items():
            for token in tokens[first_token:last_token]:
                readers.setdefault(token.text, []).append((instance, pin))
    for tokens_of_assign in assigned:
        for token in tokens_of_assign:
            readers.setdefault(token.text, []).append((None, "assign"))

    edits = []
    new_wires = []
    listing = []
    moved = 0
    for gate in gates:
        missing = [pin for pin in (clock_pin, enable_pin, gated_pin) if pin not in gate.pins or pin_text(gate, pin) is None]
        if missing:
            sys.exit(f"gate {gate.name}: pin {missing[0]} is not connected")
        gated_tokens = tokens[gate.pins[gated_pin][0]:gate.pins[gated_pin][1]]
        if len(gated_tokens) != 1:
            sys.exit(f"gate {gate.name}: its gated clock is not a plain net")
        gated = gated_tokens[0].text
        clock = pin_text(gate, clock_pin)
        enable = pin_text(gate, enable_pin)
        flops = []
        for reader, pin in readers.get(gated, []):
            if reader is None:
                sys.exit(f"gate {gate.name}: its gated clock {gated} is assigned onwards")
            if reader in gates:
                if reader is gate:
                    continue
                sys.exit(f"gate {gate.name}: its gated clock feeds gate {reader.name}, and gates in series are not modelled")
            if pin != flop_clock or pin_key(reader, pin) != gated or flop_data not in reader.pins:
                sys.exit(f"gate {gate.name}: its gated clock reaches pin {pin} of {reader.name} ({reader.cell}), "
                         "which is not the clock of a flip-flop")
            flops.append(reader)
        if not flops:
            sys.exit(f"gate {gate.name}: its gated clock reaches no flip-flop")

        # each flop on the ungated clock, loading through a multiplexer on the enable
        for flop in flops:
            moved += 1
            data = pin_text(flop, flop_data)
            output = pin_text(flop, flop_out) if flop_out in flop.pins else None
            if data is None or output is None:
                sys.exit(f"flip-flop {flop.name}: pin {flop_data if data is None else flop_out} is not connected")
            edits.append((tokens[flop.pins[flop_clock][0]].start, tokens[flop.pins[flop_clock][1] - 1].end, clock))
            loaded = f"\\enable_model_data_{moved} "
            new_wires.append(loaded)
            start, stop = flop.pins[flop_data]
            edits.append((tokens[start].start, tokens[stop - 1].end, loaded))
            edits.append((flop.end, flop.end, f"\n  {mux_cell} \\enable_model_mux_{moved}  (\n"
                                             f"    .{mux_zero}({output}),\n"
                                             f"    .{mux_one}({data}),\n"
                                             f"    .{mux_select}({enable}),\n"
                                             f"    .{mux_out}({loaded})\n  );"))
        edits.append((gate.start, gate.end, ""))
        listing.append(f"{gate.name.lstrip(chr(92))}\t{len(flops)}")

    # new nets follow the header of the top module
    header_end = tokens[first - 1].end
    edits.append((header_end, header_end, "".join(f"\n  wire {wire};" for wire in new_wires)))

    # wrapper modules go, since nothing instantiates them any more
    for name in wrappers:
        start, _, end = modules[name]
        edits.append((tokens[start].start, tokens[end].end, ""))

    pieces = []
    done = 0
    for start, stop, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < done:
            sys.exit("overlapping edits of the netlist")
        pieces += [text[done:start], replacement]
        done = stop
    pieces.append(text[done:])
    netlist = "".join(pieces)

    # Synthesis names the flops of a packed array by one index, and those of
    # the unpacked array that the reference declared by entry and bit.
    for item in args.unpack:
        register, width = item.rsplit(":", 1)
        width = int(width)
        pattern = re.compile(re.escape("\\" + register) + r"\[(\d+)\](?=[\s$])")
        netlist, count = pattern.subn(
            lambda match: f"\\{register}[{int(match.group(1)) // width}][{int(match.group(1)) % width}]", netlist)
        if not count:
            sys.exit(f"no flop of {register} to rename")
    first_line = netlist.find("\n") + 1
    note = f"// bank gates replaced by an enable model by {Path(sys.argv[0]).name}\n"
    with open(args.output, "w") as output_file:
        output_file.write(netlist[:first_line] + note + netlist[first_line:])
    if args.list:
        with open(args.list, "w") as list_file:
            list_file.write("gate\tflops\n" + "".join(line + "\n" for line in listing))
    print(f"{len(gates)} bank gates replaced by an enable model, {moved} flip-flops")


if __name__ == "__main__":
    main()
