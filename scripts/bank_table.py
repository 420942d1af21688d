#!/usr/bin/env python3
"""Table of the register banks with a load condition and the power that gating them saves."""
import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
TRANSPARENT_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate\w+$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"\[([^\]]*)\]")
# logic levels searched back from D for the cells that feed Q back to it
HOLD_DEPTH = 2


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    root = {"name": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1]["attrs"][token] = " ".join(value)
            position += 1
            continue
        if following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"name": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
            position += 1
            continue
        position += 1
    return groups(root, "library")[0]


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, slew, load):
    values = [numbers(row) for row in table["attrs"]["values"][0]]
    index_1 = numbers(table["attrs"]["index_1"][0][0]) if "index_1" in table["attrs"] else [0.0]
    index_2 = numbers(table["attrs"]["index_2"][0][0]) if "index_2" in table["attrs"] else None
    if index_2 is None:
        return interpolate(index_1, values[0], slew)
    column = [interpolate(index_2, row, load) for row in values]
    return interpolate(index_1, column, slew)


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and points[upper] < x:
        upper += 1
    lower = upper - 1
    share = (x - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def pin_directions(library):
    directions = {}
    for cell in groups(library, "cell"):
        for pin in groups(cell, "pin"):
            directions[(cell["args"][0], pin["args"][0])] = pin["attrs"].get("direction", "input")
    return directions


def gate_energies(library, slew, load):
    """Energy per clock cycle in pJ: the clock pin always, the gated output when open."""
    cell = next(cell for cell in groups(library, "cell") if cell["args"][0] == GATE_CELL)
    pins = {pin["args"][0]: pin for pin in groups(cell, "pin")}
    clock_pin = sum(table_value(table, slew, load)
                    for power in groups(pins["CLK"], "internal_power")
                    for kind in ("rise_power", "fall_power")
                    for table in groups(power, kind))
    gated_output = sum(table_value(table, slew, load)
                       for power in groups(pins["GCLK"], "internal_power")
                       for kind in ("rise_power", "fall_power")
                       for table in groups(power, kind))
    unit = re.match(r"1(\w)W", library["attrs"].get("leakage_power_unit", "1pW"))
    leakage_w = float(cell["attrs"]["cell_leakage_power"]) * {"n": 1e-9, "p": 1e-12}[unit[1]]
    return clock_pin, gated_output, leakage_w


# netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)?\s*\)")


def plain(name):
    return name.lstrip("\\").replace(" ", "")


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if not match or match[1] in ("input", "output", "inout", "wire", "assign"):
                continue
            master, name = match[1], plain(match[2])
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match[3]) if net}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions.get((master, pin)) == "output":
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if self.driver.get(net) != name]

    def outputs(self, name):
        return [net for net in self.cells[name][1].values() if self.driver.get(net) == name]

    def hold_cells(self, flop):
        """Cells that take the flop's Q back to its own D and drive nothing else."""
        cone = {}
        pending = [(self.pin(flop, "D"), 0)]
        while pending:
            net, depth = pending.pop()
            source = self.driver.get(net)
            if source is None or FLOP_CELL.match(self.master(source)):
                continue
            level = depth if TRANSPARENT_CELL.match(self.master(source)) or \
                DELAY_CELL.match(self.master(source)) else depth + 1
            if level > HOLD_DEPTH or cone.get(source, HOLD_DEPTH + 1) <= level:
                continue
            cone[source] = level
            pending.extend((net, level) for net in self.inputs(source))

        reached = set()
        pending = [self.pin(flop, "Q")]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for load, _ in self.loads[net]:
                if load in cone and load not in reached:
                    reached.add(load)
                    for output in self.outputs(load):
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)

        # delay cells are hold repair of the data path as well, so they stay
        kept = {name for name in reached if not DELAY_CELL.match(self.master(name))}
        changed = True
        while changed:
            changed = False
            for name in sorted(kept):
                for output in self.outputs(name):
                    if any(load not in kept and (load, pin) != (flop, "D")
                           for load, pin in self.loads[output]):
                        kept.discard(name)
                        changed = True
                        break
        return kept


# run data

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            power[fields["instance"]] = {key: float(fields[key])
                                         for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
    return activity


def read_slack(path):
    slack = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            slack[fields["flop"]] = fields
    return slack


def gate_key(path):
    parts = re.split(r"[./]", path)
    if parts and parts[-1] == "u_cell":
        parts = parts[:-1]
    return ".".join(parts)


GATE_ACTIVITY = re.compile(r"^GATE-ACTIVITY\s+(\S+)\s+(\d+)\s+(\d+)\s*$")


def read_gate_activity(path, levels):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = GATE_ACTIVITY.match(line)
            if not match:
                sys.exit(f"FAIL {path}:{number} is not a GATE-ACTIVITY line: {line.strip()}")
            # drop the bench and design instances and the monitor itself
            path_in_design = ".".join(match[1].split(".")[levels:-1])
            counts[gate_key(path_in_design)] = (int(match[2]), int(match[3]))
    return counts


def read_banks(paths):
    banks = []
    for path in paths:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                if line.strip():
                    banks.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return banks


# banks to flops

def register_of(flop):
    name = FLOP_SUFFIX.sub("", flop)
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match[1], tuple(int(index) for index in INDEX.findall(match[2]))


def split_registers(text):
    tokens, depth, current = [], 0, ""
    for character in text:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if depth == 0 and (character in ",;" or character.isspace()):
            if current:
                tokens.append(current)
            current = ""
        else:
            current += character
    if current:
        tokens.append(current)
    return tokens


def index_matches(selector, index):
    selector = selector.strip()
    if selector in ("", "*"):
        return True
    for separator in (":", ".."):
        if separator in selector:
            first, last = (int(value) for value in selector.split(separator))
            return min(first, last) <= index <= max(first, last)
    return int(selector) == index


TOKEN = re.compile(r"^([^\[]+)((?:\[[^\]]*\])*)$")


def gate_scope(gate):
    parts = [part for part in gate.split("/") if part and part != "-"]
    return ["/".join(parts[:count]) for count in range(len(parts) - 2, 0, -1)]


class FlopIndex:
    """Netlist flops of each register, found from the names in the bank tables.

    Synthesis flattens a packed array to one index, so an element selector
    such as entry[2] or class_change[1][15:0] that does not give the bank's
    flop count as written is read as bits of element 2 (or 1). The element
    count is the largest element that the tables name for that register, and
    element k starts at bit k times the width, as for a descending range.
    """

    def __init__(self, flops, banks):
        self.registers = defaultdict(list)
        for flop in flops:
            name, indices = register_of(flop)
            self.registers[name].append((indices, flop))

        self.read_packed = {}

        self.unit_scopes = defaultdict(list)
        for bank in banks:
            for scope in gate_scope(bank.get("gate_instance", "")):
                if scope not in self.unit_scopes[bank.get("unit", "")]:
                    self.unit_scopes[bank.get("unit", "")].append(scope)

        self.elements = defaultdict(int)
        for bank in banks:
            for token in split_registers(bank.get("registers", "")):
                match = TOKEN.match(token)
                selectors = INDEX.findall(match[2]) if match else []
                if not selectors or not selectors[0].isdigit():
                    continue
                for scope in self.scopes(bank):
                    name = self.scoped(scope, match[1])
                    if name in self.registers:
                        self.elements[name] = max(self.elements[name], int(selectors[0]) + 1)
                        break

    def scopes(self, bank):
        """Hierarchy prefixes tried for a register name, longest first."""
        unit = bank.get("unit", "")
        prefixes = gate_scope(bank.get("gate_instance", "")) + self.unit_scopes.get(unit, [])
        if unit.startswith("u_"):
            prefixes.append(unit)
        return list(dict.fromkeys(prefixes)) + [""]

    @staticmethod
    def scoped(scope, name):
        return name if not scope else scope + "/" + name

    def select(self, token, scope):
        match = TOKEN.match(token)
        if not match:
            return []
        selectors = INDEX.findall(match[2])
        chosen = []
        for name in fnmatch.filter(self.registers, self.scoped(scope, match[1])):
            for indices, flop in self.registers[name]:
                if len(selectors) > len(indices):
                    continue
                if all(index_matches(selector, index) for selector, index in zip(selectors, indices)):
                    chosen.append(flop)
        return chosen

    def element(self, token, scope):
        match = TOKEN.match(token)
        if not match:
            return [], 0
        selectors = INDEX.findall(match[2])
        name = self.scoped(scope, match[1])
        bits = self.registers.get(name, [])
        count = self.elements.get(name, 0)
        if not selectors or not selectors[0].isdigit() or len(selectors) > 2 or count < 2 or \
                any(len(indices) != 1 for indices, _ in bits) or len(bits) % count:
            return [], 0
        width = len(bits) // count
        first = int(selectors[0]) * width
        inner = selectors[1] if len(selectors) == 2 else "*"
        return [flop for indices, flop in bits
                if first <= indices[0] < first + width and index_matches(inner, indices[0] - first)], width

    def flops(self, bank):
        tokens = split_registers(bank.get("registers", ""))
        try:
            expected = int(bank.get("flops", "0"))
        except ValueError:
            expected = 0
        direct, elements, readings = [], [], []
        packed = {}
        for token in tokens:
            found = []
            for scope in self.scopes(bank):
                found = self.select(token, scope)
                if found:
                    break
            direct.extend(found)
            element = []
            for scope in self.scopes(bank):
                element, width = self.element(token, scope)
                if element:
                    readings.append(f"{token} read as a packed element of {width} bits")
                    packed[self.scoped(scope, TOKEN.match(token)[1])] = width
                    break
            elements.extend(element or found)

        direct, elements = sorted(set(direct)), sorted(set(elements))
        chosen, notes = direct, []
        if expected and len(direct) != expected and len(elements) == expected:
            chosen = elements
            self.read_packed.update(packed)
        else:
            readings = []
        if not chosen:
            notes.append("no flop found")
        elif expected and len(chosen) != expected:
            readings.append(f"{len(chosen)} flops found in the netlist, the table lists {expected}")
        return chosen, notes, readings


# estimate

GATED = ("direct", "covering")


def as_float(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


class Model:
    """Power of the ungated layout per flop, and of one gate from the Liberty."""

    def __init__(self, run, library, slew, load):
        self.netlist = Netlist(run / "layout" / "final.v", pin_directions(library))
        self.power = read_power(run / "power" / "instances.tsv")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.total_mw = 1e3 * sum(entry["total_w"] for entry in self.power.values())
        self.flops = [name for name, (master, _) in self.netlist.cells.items()
                      if FLOP_CELL.match(master) and not name.startswith("spare_")]
        self.gate_clock_pj, self.gate_output_pj, self.gate_leakage_w = gate_energies(library, slew, load)

        # clock-pin energy per clock transition, from the flops whose output never toggled
        per_master = defaultdict(list)
        for flop in self.flops:
            clock = self.rate(flop, "CLK") or 0.0
            if clock > 0 and self.rate(flop, "Q") == 0 and flop in self.power:
                per_master[self.netlist.master(flop)].append(self.power[flop]["internal_w"] / clock)
        self.clock_energy = {master: statistics.median(values) for master, values in per_master.items()}

        # leaf clock cells, shared equally between the sinks they drive
        self.leaf_share = {}
        for flop in self.flops:
            net = self.netlist.pin(flop, "CLK")
            leaf = self.netlist.driver.get(net)
            if leaf not in self.power or not TRANSPARENT_CELL.match(self.netlist.master(leaf)):
                continue
            dynamic = self.power[leaf]["internal_w"] + self.power[leaf]["switching_w"]
            self.leaf_share[flop] = dynamic / len(self.netlist.loads[net])

    def rate(self, instance, pin):
        return self.activity.get(instance.replace("/", ".") + "." + pin)

    def clock_pin_w(self, flop):
        energy = self.clock_energy.get(self.netlist.master(flop), 0.0)
        return min(energy * (self.rate(flop, "CLK") or 0.0), self.power.get(flop, {}).get("internal_w", 0.0))

    def estimate(self, flops, kind, open_fraction):
        clock_w = sum(self.clock_pin_w(flop) for flop in flops)
        leaf_w = sum(self.leaf_share.get(flop, 0.0) for flop in flops)
        hold = [cell for flop in flops for cell in self.netlist.hold_cells(flop)] if kind == "direct" else []
        hold_w = sum(self.power[cell]["total_w"] for cell in hold if cell in self.power)
        cycles_per_second = max((self.rate(flop, "CLK") or 0.0 for flop in flops), default=0.0) / 2
        gate_pj = self.gate_clock_pj + open_fraction * self.gate_output_pj
        gate_w = cycles_per_second * gate_pj * 1e-12 + self.gate_leakage_w
        closed = 1 - open_fraction
        return dict(clock_mw=1e3 * clock_w, leaf_mw=1e3 * leaf_w, hold_cells=len(hold), hold_mw=1e3 * hold_w,
                    gate_mw=1e3 * gate_w, clock_saved_mw=1e3 * closed * clock_w,
                    leaf_saved_mw=1e3 * closed * leaf_w,
                    saving_mw=1e3 * (closed * (clock_w + leaf_w) + hold_w - gate_w))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True,
                        help="sign-off run folder of the ungated layout (power/, activity/, layout/)")
    parser.add_argument("--slack", required=True,
                        help="per-flop slack at the slow corner (columns flop, data_slack_ns)")
    parser.add_argument("--banks", required=True, nargs="+", help="bank tables of the units")
    parser.add_argument("--gate-activity", required=True, help="GATE-ACTIVITY lines of the workload run")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock slew at the gate, ns")
    parser.add_argument("--gate-load", type=float, default=0.03,
                        help="load on the gate's output, pF (one buffer level of up to eight sinks)")
    parser.add_argument("--target", type=float, default=0.15,
                        help="saving that the release needs, as a fraction")
    parser.add_argument("--tb-levels", type=int, default=2,
                        help="instance levels above the design in the monitor's paths")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    model = Model(Path(args.run), parse_liberty(args.liberty), args.clock_slew, args.gate_load)
    slack = read_slack(args.slack)
    counts = read_gate_activity(args.gate_activity, args.tb_levels)
    banks = read_banks(args.banks)
    flop_index = FlopIndex(model.flops, banks)

    rows = []
    problems = []
    claimed = {}
    listed_gates = set()
    for bank in banks:
        kind = bank.get("kind", "").strip()
        name = f"{bank.get('unit', '')} {bank.get('bank', '')}"
        bank_flops, notes, readings = flop_index.flops(bank)
        for reading in readings:
            if "packed element" not in reading:
                print(f"note: {name}: {reading}")
        for flop in bank_flops:
            if flop in claimed:
                notes.append(f"{flop} is also in {claimed[flop]}")
            claimed[flop] = name

        slacks = [as_float(slack[flop]["data_slack_ns"]) for flop in bank_flops if flop in slack]
        slacks = [value for value in slacks if value is not None]
        worst_slack = min(slacks) if slacks else None
        listed_slack = as_float(bank.get("worst_data_slack_ns"))
        if worst_slack is not None and listed_slack is not None and abs(worst_slack - listed_slack) > 0.005:
            print(f"note: {name}: worst data slack {worst_slack:.3f} ns, "
                  f"the bank table gives {listed_slack:.3f} ns")

        row = dict(bank)
        row.update(instance=next((scope for scope in flop_index.scopes(bank) if scope), bank.get("unit", "")),
                   kind=kind, flops_found=len(bank_flops), worst_slack=worst_slack, enabled="", cycles="",
                   open_fraction=None, clock_mw=0.0, leaf_mw=0.0, hold_cells=0, hold_mw=0.0, gate_mw=0.0,
                   clock_saved_mw=0.0, leaf_saved_mw=0.0, saving_mw=0.0, notes=notes, readings=readings)

        if kind in GATED:
            key = gate_key(bank.get("gate_instance", ""))
            listed_gates.add(key)
            enabled, cycles = counts.get(key, (None, 0))
            if enabled is None:
                notes.append("no gate activity for its gate")
            elif cycles == 0:
                notes.append("its gate saw no clock")
            else:
                row.update(enabled=enabled, cycles=cycles, open_fraction=enabled / cycles)
                row.update(model.estimate(bank_flops, kind, enabled / cycles))
            if notes:
                problems.append(f"{name}: " + "; ".join(notes))
        elif notes:
            print(f"note: {name}: " + "; ".join(notes))
        rows.append(row)

    if flop_index.read_packed:
        print("note: read as packed array elements: " +
              ", ".join(f"{name} ({width} bits)" for name, width in sorted(flop_index.read_packed.items())))
    for key in sorted(set(counts) - listed_gates):
        problems.append(f"gate {key} counted on the workload run but in no bank table")

    write_tsv(args.tsv, rows, model.total_mw)
    write_rst(args.rst, rows, model, args)

    gated = [row for row in rows if row["kind"] in GATED]
    saving_mw = sum(row["saving_mw"] for row in rows)
    print(f"banks: {len(rows)}, gated: {len(gated)} ({sum(row['flops_found'] for row in gated)} flops), "
          f"direct: {sum(1 for row in gated if row['kind'] == 'direct')}")
    print(f"expected saving: {saving_mw:.2f} mW of {model.total_mw:.2f} mW "
          f"({100 * saving_mw / model.total_mw:.1f}%), power {model.total_mw - saving_mw:.2f} mW "
          f"against a target of {model.total_mw * (1 - args.target):.2f} mW")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("FAIL the estimate is incomplete")
        return 1
    return 0


# output

def text(value, digits):
    if value is None or value == "":
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


TSV_COLUMNS = [
    ("unit", "unit", None), ("instance", "instance", None), ("bank", "bank", None), ("kind", "kind", None),
    ("flops", "flops_found", None), ("load_condition", "load_condition", None),
    ("gate_enable", "gate_enable", None), ("gate_instance", "gate_instance", None),
    ("enabled_cycles", "enabled", None), ("cycles", "cycles", None), ("open_fraction", "open_fraction", 4),
    ("worst_data_slack_ns", "worst_slack", 3), ("clock_pin_mw", "clock_mw", 4), ("leaf_mw", "leaf_mw", 4),
    ("hold_cells", "hold_cells", None), ("hold_mw", "hold_mw", 4), ("gate_mw", "gate_mw", 4),
    ("saving_mw", "saving_mw", 4), ("saving_percent", None, 3), ("reason", "reason", None),
    ("notes", "notes", None),
]


def write_tsv(path, rows, total_mw):
    with open(path, "w") as handle:
        handle.write("# generated by scripts/bank_table.py\n")
        handle.write("\t".join(name for name, _, _ in TSV_COLUMNS) + "\n")
        for row in rows:
            values = []
            for name, key, digits in TSV_COLUMNS:
                if key is None:
                    value = 100 * row["saving_mw"] / total_mw
                elif key == "notes":
                    value = "; ".join(row["readings"] + row["notes"])
                else:
                    value = row.get(key, "")
                values.append(text(value, digits))
            handle.write("\t".join(values) + "\n")


def write_rst(path, rows, model, args):
    total_mw = model.total_mw
    saving_mw = sum(row["saving_mw"] for row in rows)
    parts = {key: sum(row[key] for row in rows)
             for key in ("clock_saved_mw", "leaf_saved_mw", "hold_mw", "gate_mw")}
    flop_energy = " and ".join(f"{1e15 * energy:.1f} fJ for {master}"
                               for master, energy in sorted(model.clock_energy.items()))
    gated = [row for row in rows if row["kind"] in GATED]
    small = [row for row in rows if row["kind"] not in GATED and row["flops_found"] < 8]
    small_ids = {id(row) for row in small}

    lines = [
        ".. generated by scripts/bank_table.py",
        "",
        f"Gating the banks below is expected to save {saving_mw:.2f} mW of the {total_mw:.2f} mW that "
        "the ungated layout takes on the functional workload at the typical corner "
        f"({100 * saving_mw / total_mw:.1f}%), which leaves {total_mw - saving_mw:.2f} mW against the "
        f"target of {total_mw * (1 - args.target):.2f} mW. The clock pins of the held flops give "
        f"{parts['clock_saved_mw']:.2f} mW of it, the leaf clock cells {parts['leaf_saved_mw']:.2f} mW and "
        f"the hold multiplexers {parts['hold_mw']:.2f} mW, while the gates add {parts['gate_mw']:.2f} mW.",
        "",
        "In each cycle in which its gate is closed, a held flop saves its clock-pin internal power and its "
        "equal share of the leaf clock cell that drives it, and a bank gated on its own load condition also "
        "loses its hold multiplexer (the cells that take the flop's output back to its data input and drive "
        "nothing else). Each gate adds its own internal power from the typical Liberty at the clock's "
        "activity. The powers are those of the ungated layout's sign-off run at the typical corner, where a "
        f"flop's clock pin took {flop_energy} per clock transition, and a gate takes "
        f"{1e3 * model.gate_clock_pj:.1f} fJ a cycle at its clock pin and "
        f"{1e3 * model.gate_output_pj:.1f} fJ more in a cycle in which it is open "
        f"({args.clock_slew} ns of clock slew, {args.gate_load} pF of load). "
        "The open fraction is the share of the workload run's clock cycles in which the gate's enable is 1. "
        "The slack is the worst setup slack at the data inputs of the bank's flops at the slow corner, "
        "which bounds the slack of the load select from below. "
        "The clock tree above the gates and the buffers of the enable nets are left out.",
        "",
    ]
    if small:
        small_flops = sum(row["flops_found"] for row in small)
        lines += [f"{len(small)} registers of fewer than eight flops ({small_flops} flops in all) are not gated "
                  "and are left out of the table.", ""]

    table = [["Unit", "Bank", "Flops", "Load condition", "Gate enable", "Open", "Slack (ns)",
              "Saving (mW)", "Saving (%)"]]
    for row in rows:
        if id(row) in small_ids:
            continue
        load = row.get("load_condition", "").strip()
        if row["kind"] == "direct":
            enable = "own condition"
        elif row["kind"] == "covering":
            enable = f"``{row.get('gate_enable', '').strip()}``"
        else:
            enable = "none"
        gating = row["kind"] in GATED
        table.append([row["instance"], row.get("bank", ""), str(row["flops_found"]),
                      f"``{load}``" if load and load != "-" else "-", enable,
                      text(row["open_fraction"], 3), text(row["worst_slack"], 3),
                      text(row["saving_mw"], 3) if gating else "-",
                      text(100 * row["saving_mw"] / total_mw, 2) if gating else "-"])
    table.append(["Total", "", str(sum(row["flops_found"] for row in gated)), "", "", "", "",
                  f"{saving_mw:.2f}", f"{100 * saving_mw / total_mw:.1f}"])

    lines += [".. list-table::", "   :header-rows: 1", ""]
    for cells in table:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
