#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"eco layout diff: FAIL, no {name} section in {path}")
        found[name] = match.group(1)
    return found


def statements(block):
    items = {}
    for statement in re.split(r";\s*\n", block):
        statement = statement.strip()
        if statement.startswith("- "):
            name = statement.split()[1]
            items[name] = statement
    return items


def net_parts(statement):
    head, _, routing = statement.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    return pins, routing


def via_layers(lef_paths, def_paths):
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.M | re.S | re.I):
            layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
    for path in def_paths:
        text = open(path).read()
        section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
        for statement in re.findall(r"^\s*- (.*?);", section.group(1) if section else "", re.M | re.S):
            name = statement.split()[0]
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if rule:
                layers[name] = list(rule.groups())
            else:
                layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))
    return layers


def wiring_shapes(routing, vias):
    """Shapes of one net's regular wiring, by layer."""
    shapes = defaultdict(set)
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if len(values) == 4:
                    shapes[layer].add(("rect", last, tuple(values)))
                    continue
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                point = (x, y)
                if last is not None:
                    shapes[layer].add(("segment", last, point))
                else:
                    shapes[layer].add(("point", point))
                last = point
            elif token in ("RECT", "VIRTUAL", "MASK", "TAPER", "STYLE", "TAPERRULE", "SHAPE"):
                if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 1
                index += 1
            elif token in vias:
                for via_layer in vias[token]:
                    shapes[via_layer].add(("via", token, last))
                index += 1
            else:
                index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--layers", nargs="*", help="layers that may change; the check fails on any other")
    parser.add_argument("--nets-out", help="file for the names of the nets with new wiring")
    args = parser.parse_args()

    start = sections(args.start)
    eco = sections(args.eco)
    failures = []

    # cells and pins
    old_cells = statements(start["COMPONENTS"])
    new_cells = statements(eco["COMPONENTS"])
    changed_cells = sorted(name for name in set(old_cells) | set(new_cells)
                           if old_cells.get(name) != new_cells.get(name))
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells added, removed, moved or resized "
                        f"({', '.join(changed_cells[:5])})")
    if statements(start["PINS"]) != statements(eco["PINS"]):
        failures.append("block pins differ")
    if statements(start["SPECIALNETS"]) != statements(eco["SPECIALNETS"]):
        failures.append("special nets differ")

    # nets: connections, then wiring
    old_nets = {name: net_parts(text) for name, text in statements(start["NETS"]).items()}
    new_nets = {name: net_parts(text) for name, text in statements(eco["NETS"]).items()}
    reconnected = sorted(name for name in set(old_nets) | set(new_nets)
                         if name not in old_nets or name not in new_nets
                         or old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in set(old_nets) & set(new_nets)
                      if old_nets[name][0] == new_nets[name][0] and old_nets[name][1] != new_nets[name][1])
    if rerouted:
        failures.append(f"{len(rerouted)} nets with unchanged connections were rerouted "
                        f"({', '.join(rerouted[:5])})")

    vias = via_layers(args.lef, [args.start, args.eco])
    layers = set()
    for name in reconnected:
        old = wiring_shapes(old_nets[name][1], vias) if name in old_nets else {}
        new = wiring_shapes(new_nets[name][1], vias) if name in new_nets else {}
        for layer in set(old) | set(new):
            if old.get(layer, set()) != new.get(layer, set()):
                layers.add(layer)
    order = [layer for names in vias.values() for layer in names]
    changed_layers = sorted(layers, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))

    if args.nets_out:
        with open(args.nets_out, "w") as stream:
            stream.write("".join(f"{name}\n" for name in reconnected))

    print(f"eco layout diff: {len(changed_cells)} cells changed, {len(reconnected)} nets reconnected and rerouted, "
          f"{len(rerouted)} other nets rerouted")
    print(f"eco layout diff: layers changed: {' '.join(changed_layers) if changed_layers else 'none'}")
    if args.layers is not None and set(args.layers) != set(changed_layers):
        failures.append(f"layers changed ({' '.join(changed_layers)}) are not those given ({' '.join(args.layers)})")

    if failures:
        for failure in failures:
            print(f"eco layout diff: FAIL, {failure}")
        return 1
    print("eco layout diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
