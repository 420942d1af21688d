#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_def import Layout, read_lef_sizes

GROUPS = 3
CHAINS_PER_GROUP = 8
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GROUP_GATES = ["u_test/u_group_gate_0/u_cell", "u_test/u_group_gate_1/u_cell", "u_test/u_group_gate_2/u_cell"]
REGISTER_GATE = "u_test/u_reg_gate/u_cell"
# bank clock gates below the group gates, open in shift (scan_en qualified by
# test_mode on their test input), so a group's tree runs on through them
BANK_GATE = re.compile(r"^sg13g2_slgcp_")
CLOCK_MUXES = ["u_test/u_core_mux/u_cell", "u_test/u_reg_mux/u_cell"]
SHIFT_CLOCKS = ["shift_clk0", "shift_clk1", "shift_clk2"]
# chain steps longer than this cross between regions of the floorplan
FAR_STEP = 300
# Hold repair names each cell that it inserts holdN.
HOLD_CELL = re.compile(r"(^|/)hold\d+$")
# spare cells, whose flops stay off the chains and the clock trees, and the
# decap cells, which only leak
SPARE = "spare_"
SCAN_FLOP = "sg13g2_sdfrbpq"
IDLE_CELL = re.compile(r"^sg13g2_decap")
# A scan flop's output rises on a quarter of the shift edges with random fill.
RISE_SHARE = 0.25
# register name of a flop, without its bit index and the synthesis suffix
REGISTER_NAME = re.compile(r"(\[\d+\])*(\$.*)?$")
REGISTERS = 4


def plain(name):
    return name.replace("\\", "").strip()


def read_liberty(paths):
    """Direction and capacitance (pF) of every pin of every cell."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        for line in Path(path).read_text().splitlines():
            text = line.split("/*")[0].strip()
            opened = re.match(r"(cell|pin)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text)
            if opened:
                if opened.group(1) == "cell":
                    cell = opened.group(2)
                    cells[cell] = {}
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    pin = opened.group(2)
                    cells[cell][pin] = {"direction": None, "capacitance": 0.0}
                    pin_depth = depth
            elif pin is not None and depth == pin_depth + 1:
                field = re.match(r"(direction|capacitance)\s*:\s*([^;]+);", text)
                if field:
                    value = field.group(2).strip().strip('"')
                    cells[cell][pin][field.group(1)] = value if field.group(1) == "direction" else float(value)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise SystemExit("liberty: no cells read")
    return cells


class Netlist:
    """Instances and their connections of a flat structural Verilog netlist."""

    def __init__(self, path, liberty):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.aliases = {}
        body = text.split(");", 1)[1] if ");" in text else ""
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.aliases[plain(left)] = plain(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            cell, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\)\s]+)\s*\)", match.group(3)):
                pins[pin] = plain(net)
            self.instances[name] = (cell, pins)
            view = liberty.get(cell)
            for pin, net in pins.items():
                direction = view[pin]["direction"] if view and pin in view else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.instances:
            raise SystemExit(f"{path}: no instances read")

    def output_nets(self, name, liberty):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if liberty[cell][pin]["direction"] == "output"]


def read_spef_caps(path):
    """Total wire capacitance (pF) of every net."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = plain(words[1])
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], plain(words[1]))] = float(words[2])
    if not caps:
        raise SystemExit(f"{path}: no *D_NET read")
    return caps


def trace_tree(netlist, liberty, root_net, through=(), gates=False):
    """Nets, repeaters and end pins of a clock tree, behind buffers, inverters,
    delay cells, the named pass-through cells and, with gates, the clock pins
    of the bank clock gates."""
    nets, repeaters, sinks = [], [], []
    pending = [root_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0]
            if REPEATER.match(cell) or name in through or (gates and BANK_GATE.match(cell) and pin == "CLK"):
                repeaters.append(name)
                pending.extend(netlist.output_nets(name, liberty))
            else:
                sinks.append((name, pin))
    return nets, repeaters, sinks


def net_capacitance(netlist, liberty, caps, net):
    if net not in caps:
        raise SystemExit(f"parasitics: net {net} has no capacitance")
    pins = 0.0
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.instances[name][0]
        if cell in liberty and pin in liberty[cell]:
            pins += liberty[cell][pin]["capacitance"]
        else:
            raise SystemExit(f"liberty: no pin {cell}/{pin} (of {name})")
    return caps[net], pins


def read_chains(path):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            row["instance"] = plain(row["instance"])
            row["chain"] = int(row["chain"])
            row["group"] = int(row["group"])
            row["position"] = int(row["position"])
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no chain entries")
    return rows


def nominal_voltage(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"{path}: no nom_voltage")


def test_clock_period(path):
    for clock in json.loads(Path(path).read_text())["clocks"]:
        if clock["port"] == "test_clk":
            return clock["period_ns"]
    raise SystemExit(f"{path}: no test_clk")


class Placement:
    def __init__(self, def_file, lefs):
        self.layout = Layout(def_file)
        self.sizes = read_lef_sizes(lefs)
        self.centers = {}
        for name, (master, location) in self.layout.components.items():
            if location is None:
                continue
            width, height = self.sizes.get(master, (0.0, 0.0))
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centers[plain(name)] = (location[0] + width / 2, location[1] + height / 2)

    def center(self, name):
        if name not in self.centers:
            raise SystemExit(f"placement: {name} is not placed in the layout")
        return self.centers[name]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.center(first), self.center(second)
        return abs(x1 - x2) + abs(y1 - y2)


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                       for index, (item, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    return "\n".join(lines)


def clock_trees(netlist, liberty):
    """Each gated tree from its gate output, and the common tree that the test
    clock drives on every edge up to the gates."""
    trees = {}
    for group, gate in enumerate(GROUP_GATES):
        if gate not in netlist.instances:
            raise SystemExit(f"netlist: no group clock gate {gate}")
        trees[f"group {group}"] = trace_tree(netlist, liberty, netlist.instances[gate][1]["GCLK"], gates=True)
    if REGISTER_GATE not in netlist.instances:
        raise SystemExit(f"netlist: no register clock gate {REGISTER_GATE}")
    trees["register"] = trace_tree(netlist, liberty, netlist.instances[REGISTER_GATE][1]["GCLK"], gates=True)
    trees["test clock"] = trace_tree(netlist, liberty, "test_clk", through=CLOCK_MUXES)
    return trees


def structure(chains, netlist, trees, placement):
    failures = []
    tree_of = {}
    for tree, (_, _, sinks) in trees.items():
        for name, pin in sinks:
            tree_of[name] = tree

    lengths = Counter()
    group_of_chain = {}
    flops = defaultdict(list)
    for row in chains:
        if row["kind"] == "flop":
            lengths[row["chain"]] += 1
            flops[row["group"]].append(row["instance"])
        group_of_chain[row["chain"]] = row["group"]
    if sorted(lengths) != list(range(GROUPS * CHAINS_PER_GROUP)):
        failures.append(f"{len(lengths)} chains with flops, not {GROUPS * CHAINS_PER_GROUP}")

    print("Scan groups")
    rows = []
    for group in range(GROUPS):
        members = flops[group]
        group_chains = [chain for chain, owner in group_of_chain.items() if owner == group]
        chain_lengths = [lengths[chain] for chain in group_chains]
        if not chain_lengths:
            failures.append(f"group {group} has no chain")
            continue
        clocked = Counter(tree_of.get(name, "none") for name in members)
        allowed = {f"group {group}"} | ({"register"} if group == 0 else set())
        stray = {tree: count for tree, count in clocked.items() if tree not in allowed}
        if stray:
            failures.append(f"group {group}: flops clocked from {stray}")
        units = Counter(name.split("/")[0] for name in members)
        rows.append([group, f"{min(group_chains)} to {max(group_chains)}", len(members),
                     f"{min(chain_lengths)} to {max(chain_lengths)}",
                     f"{100 * (max(chain_lengths) - min(chain_lengths)) / max(chain_lengths):.1f}%",
                     clocked.get("register", 0),
                     " ".join(f"{unit}:{count}" for unit, count in sorted(units.items()))])
    print(table(["group", "chains", "flops", "lengths", "spread", "register", "units"], rows))
    total = sum(len(members) for members in flops.values())
    print(f"{total} flops in {len(lengths)} chains")

    print("\nClock trees (sinks, repeaters and nets behind each gate)")
    rows = []
    for tree, (nets, repeaters, sinks) in trees.items():
        kinds = Counter(netlist.instances[name][0] for name, _ in sinks)
        bank_gates = sum(1 for name in repeaters if BANK_GATE.match(netlist.instances[name][0]))
        rows.append([tree, len(sinks), len(repeaters) - bank_gates, bank_gates, len(nets),
                     " ".join(f"{cell}:{count}" for cell, count in sorted(kinds.items()))])
    print(table(["tree", "sinks", "repeaters", "bank gates", "nets", "sink cells"], rows))

    print("\nShift ring and scan_phase")
    ring = [name for name, pin in trees["test clock"][2]
            if re.match(r"^sg13g2_.*df", netlist.instances[name][0])]
    if len(ring) != 3:
        failures.append(f"{len(ring)} flops on the test clock, not the three of the shift ring")
    for bit in range(GROUPS):
        port = f"scan_phase[{bit}]"
        net = netlist.aliases.get(port, port)
        buffers = repeaters_before(netlist, net)
        driver = netlist.instances[buffers[-1]][1]["A"] if buffers else net
        source = netlist.drivers.get(driver, ("none", None))[0]
        if source not in ring:
            failures.append(f"{port} is driven from {source}, not from the shift ring")
            continue
        x, y = placement.center(source)
        print(f"{port}: {source} at ({x:.1f}, {y:.1f}) um, through {len(buffers)} repeaters")

    print("\nSpare flops")
    chained = {row["instance"] for row in chains}
    loose = [name for name, (cell, _) in netlist.instances.items() if cell.startswith(SCAN_FLOP) and name not in chained]
    spares = [name for name in loose if name.startswith(SPARE)]
    if len(spares) != len(loose):
        failures.append(f"{len(loose) - len(spares)} scan flops in no chain, such as "
                        f"{[name for name in loose if not name.startswith(SPARE)][:3]}")
    clocked = [name for name in spares if name in tree_of]
    if clocked:
        failures.append(f"{len(clocked)} spare flops on a clock tree, such as {clocked[:3]}")
    print(f"{len(spares)} spare flops ({SPARE}*), in no chain and on no clock tree")

    print("\nLockup latches")
    latches = [row for row in chains if row["kind"] == "lockup"]
    if not latches:
        failures.append("no lockup latch in the chain file")
    by_position = {(row["chain"], row["position"], row["kind"]): row["instance"] for row in chains}
    rows = []
    for row in latches:
        latch = row["instance"]
        if latch not in netlist.instances:
            failures.append(f"lockup latch {latch} is not in the netlist")
            continue
        cell, pins = netlist.instances[latch]
        before = by_position.get((row["chain"], row["position"], "flop"))
        after = by_position.get((row["chain"], row["position"] + 1, "flop"))
        loads = [name for name, pin in netlist.loads.get(pins["Q"], []) if pin == "SCD"]
        if tree_of.get(latch) != "register" or tree_of.get(before) != "register":
            failures.append(f"{latch} or the flop before it is not on the register tree")
        if after not in loads or tree_of.get(after, "").split(" ")[0] != "group":
            failures.append(f"{latch} does not feed the core flop {after}")
        rows.append([latch, cell, row["chain"], row["position"], before, after,
                     f"{placement.distance(before, latch):.1f}", f"{placement.distance(latch, after):.1f}"])
    print(table(["latch", "cell", "chain", "after bit", "from", "to", "um before", "um after"], rows))
    return failures, flops


def shift_charge(netlist, liberty, caps, trees, flops, volts, period, typical):
    failures = []

    def tree_capacitance(tree):
        wire = pins = 0.0
        for net in trees[tree][0]:
            net_wire, net_pins = net_capacitance(netlist, liberty, caps, net)
            wire += net_wire
            pins += net_pins
        return wire, pins

    print(f"\nClock capacitance switched once in each shift cycle (pF)")
    clock = {}
    rows = []
    for tree in trees:
        wire, pins = tree_capacitance(tree)
        clock[tree] = wire + pins
        rows.append([tree, len(trees[tree][2]), f"{wire:.2f}", f"{pins:.2f}", f"{wire + pins:.2f}"])
    print(table(["tree", "sinks", "wire", "pins", "total"], rows))

    print(f"\nCharge of one shift edge at {volts:.2f} V, with the test clock up to the gates on every edge "
          f"and flop outputs rising on {RISE_SHARE:.0%} of the edges with random fill")
    rows = []
    charges = []
    registers = []
    for group in range(GROUPS):
        outputs = 0.0
        by_register = defaultdict(lambda: [0, 0.0])
        for name in flops[group]:
            net = netlist.instances[name][1].get("Q")
            if net is None:
                failures.append(f"{name} has no output net")
                continue
            net_wire, net_pins = net_capacitance(netlist, liberty, caps, net)
            outputs += net_wire + net_pins
            register = by_register[REGISTER_NAME.sub("", name)]
            register[0] += 1
            register[1] += net_wire + net_pins
        for register, (count, capacitance) in sorted(by_register.items(), key=lambda item: -item[1][1])[:REGISTERS]:
            registers.append([group, register, count, f"{capacitance:.2f}", f"{100 * capacitance / outputs:.0f}%"])
        gated = clock[f"group {group}"] + (clock["register"] if group == 0 else 0.0)
        charge = volts * (gated + RISE_SHARE * outputs)
        charges.append(charge)
        total = charge + volts * clock["test clock"]
        rows.append([group, len(flops[group]), f"{gated:.2f}", f"{outputs:.2f}", f"{total:.1f}",
                     f"{total / period:.2f}"])
        times = list(typical[2][SHIFT_CLOCKS[group]].values())
        rows[-1].append(f"{min(times):.3f} to {max(times):.3f}")
    print(table(["group", "flops", "gated clock pF", "flop outputs pF", "charge pC", f"mA over {period:g} ns",
                 f"clock arrivals at {typical[0].name} (ns)"], rows))
    common = volts * clock["test clock"]
    staggered = max(charges) + common
    together = sum(charges) + common
    print(f"staggered, worst test clock cycle: {staggered:.1f} pC, {staggered / period:.2f} mA")
    print(f"all groups on one edge:            {together:.1f} pC, {together / period:.2f} mA, "
          f"{together / staggered:.2f} times as much")
    print(f"\nRegisters with the most flop output capacitance in each group (wire and pins, pF)")
    print(table(["group", "register", "flops", "pF", "of the group"], registers))
    return failures


def corner_folder(folder, prefix):
    corners = sorted(Path(folder).glob(prefix + "*"))
    if len(corners) != 1:
        raise SystemExit(f"{folder}: {len(corners)} {prefix} corners, not one")
    return corners[0]


def read_timing(folder, hold=True):
    """Hold slacks and clock arrivals of one corner of sign-off's timing
    session of the shift mode."""
    path = folder / "sta.tsv"
    slacks, arrivals = {}, defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == "min" and words[2] == "hold":
                slacks[words[5]] = (float(words[4]), words[6])
            elif words[0] == "sink":
                arrivals[words[1]][words[2]] = float(words[3])
    if hold and not slacks:
        raise SystemExit(f"{path}: no hold slacks")
    missing = [clock for clock in SHIFT_CLOCKS if not arrivals.get(clock)]
    if missing:
        raise SystemExit(f"{path}: no clock arrivals of {', '.join(missing)}")
    return folder, slacks, arrivals


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def arrival(arrivals, pin):
    for clock in SHIFT_CLOCKS:
        if pin in arrivals[clock]:
            return arrivals[clock][pin]
    return math.nan


def repeaters_before(netlist, net):
    """Buffers and delay cells in front of a net, back to the cell that
    drives them."""
    cells = []
    while net in netlist.drivers:
        name, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if not REPEATER.match(cell):
            break
        cells.append(name)
        net = pins.get("A")
    return cells


def padding_delay(folder, name):
    """Rise delay of a clock cell, where some path of the corner's reports
    passes it."""
    for report in sorted(folder.glob("*.rpt")):
        for line in report.read_text().splitlines():
            match = re.match(r"\s*(?:\d+\s+[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \^ "
                             + re.escape(name) + "/", line)
            if match:
                return f"{float(match.group(1)):.3f} ns in {report.name}"
    return "in no reported path"


def shift_hold(chains, netlist, trees, placement, timing, count):
    failures = []
    folder, slacks, arrivals = timing
    corner = folder.name
    tree_of = {name: tree for tree, (_, _, sinks) in trees.items() for name, _ in sinks}
    clock_pin = {name: f"{name}/{pin}" for tree, (_, _, sinks) in trees.items() for name, pin in sinks}

    steps = []
    previous = {}
    for row in sorted(chains, key=lambda row: (row["chain"], row["position"], row["kind"] != "flop")):
        chain = row["chain"]
        if row["kind"] != "flop":
            previous[chain] = row["instance"]
            continue
        end = f"{row['instance']}/SCD"
        if end not in slacks:
            failures.append(f"{end} has no hold check in shift mode")
            continue
        slack, start = slacks[end]
        expected = previous.get(chain, f"scan_in[{chain}]")
        if instance_of(start) != expected:
            failures.append(f"{end}: worst hold path starts at {start}, not at the chain's previous bit {expected}")
        previous[chain] = row["instance"]
        source = instance_of(start)
        launch = arrival(arrivals, clock_pin.get(source, "")) if source in clock_pin else math.nan
        capture = arrival(arrivals, clock_pin.get(row["instance"], ""))
        distance = placement.distance(source, row["instance"]) if source in placement.centers else math.nan
        pads = [name for name in repeaters_before(netlist, netlist.instances[row["instance"]][1]["SCD"])
                if HOLD_CELL.search(name)]
        steps.append({"chain": chain, "group": row["group"], "slack": slack, "from": source, "to": row["instance"], "distance": distance,
                      "launch": launch, "capture": capture, "pads": len(pads)})
    if not steps:
        failures.append("no chain step with a hold check")
        return failures

    def step_rows(selected):
        def figure(value, style):
            return "port" if math.isnan(value) else format(value, style)

        rows = []
        for step in selected:
            x2, y2 = placement.center(step["to"])
            start = (f"({placement.centers[step['from']][0]:.0f}, {placement.centers[step['from']][1]:.0f})"
                     if step["from"] in placement.centers else "port")
            rows.append([step["chain"], f"{step['slack']:.3f}", step["from"], start, step["to"],
                         f"({x2:.0f}, {y2:.0f})", figure(step["distance"], ".0f"), figure(step["launch"], ".3f"),
                         f"{step['capture']:.3f}", figure(step["capture"] - step["launch"], "+.3f"), step["pads"]])
        return rows

    header = ["chain", "slack", "from", "at (um)", "to", "at (um)", "um", "launch", "capture", "skew", "hold cells"]
    print(f"\nShift hold of the chain steps at the {corner} corner (ns)")
    worst = sorted(steps, key=lambda step: step["slack"])
    print(f"{len(steps)} steps, worst slack {worst[0]['slack']:.3f} ns")
    print(table(header, step_rows(worst[:count])))
    placed = [step for step in steps if not math.isnan(step["distance"])]
    print(f"\nChain steps between neighbours placed apart")
    for limit in (100, 300, 600):
        over = [step for step in placed if step["distance"] > limit]
        print(f"over {limit} um: {len(over)} steps, worst slack "
              + (f"{min(step['slack'] for step in over):.3f} ns" if over else "none"))
    apart = sorted((step for step in placed if step["distance"] > FAR_STEP), key=lambda step: step["slack"])
    if apart:
        by_group = Counter(step["group"] for step in apart)
        skews = [step["capture"] - step["launch"] for step in apart if not math.isnan(step["launch"])]
        print(f"steps over {FAR_STEP} um by group: "
              + ", ".join(f"group {group} {by_group[group]}" for group in range(GROUPS))
              + f", of {len(apart)}"
              + (f"; capture minus launch {min(skews):+.3f} to {max(skews):+.3f} ns" if skews else ""))
    print(f"worst of the steps over {FAR_STEP} um:")
    print(table(header, step_rows(apart[:count])))
    padded = [step for step in steps if step["pads"]]
    print(f"\n{len(padded)} steps carry {sum(step['pads'] for step in padded)} hold cells in front of the scan input")
    for step in steps:
        if step["slack"] < 0:
            failures.append(f"chain {step['chain']}: {step['from']} to {step['to']} misses hold by "
                            f"{step['slack']:.3f} ns")

    print("\nRegister segment and lockup latch")
    register = [pin_arrival for pin, pin_arrival in arrivals["shift_clk0"].items()
                if tree_of.get(instance_of(pin)) == "register"]
    group = [pin_arrival for pin, pin_arrival in arrivals["shift_clk0"].items()
             if tree_of.get(instance_of(pin)) == "group 0"]
    if not register or not group:
        failures.append("no shift_clk0 arrivals on the register tree or on group 0's tree")
    else:
        register_mean, group_mean = sum(register) / len(register), sum(group) / len(group)
        print(f"shift_clk0 mean arrival: register tree {register_mean:.3f} ns over {len(register)} pins, "
              f"group 0 tree {group_mean:.3f} ns over {len(group)} pins, offset {register_mean - group_mean:+.3f} ns")
    mux_input = netlist.instances[CLOCK_MUXES[1]][1]["A1"]
    padding = [name for name in repeaters_before(netlist, mux_input)
               if netlist.instances[name][0].startswith("sg13g2_dlygate")]
    print("padding on the register clock mux's test input: " + (", ".join(
        f"{name} ({netlist.instances[name][0]}, {padding_delay(folder, name)})" for name in padding) or "none"))
    for row in chains:
        if row["kind"] != "lockup":
            continue
        latch = row["instance"]
        pins = netlist.instances[latch][1]
        entry = slacks.get(f"{latch}/D")
        exit_loads = [name for name, pin in netlist.loads.get(pins["Q"], []) if pin == "SCD"]
        exit_slacks = [slacks.get(f"{name}/SCD") for name in exit_loads]
        if entry is None or not exit_slacks or None in exit_slacks:
            failures.append(f"{latch}: no hold check at its input or behind it")
            continue
        print(f"{latch}: hold {entry[0]:.3f} ns from {entry[1]} into the latch, "
              + ", ".join(f"{slack:.3f} ns from the latch into {name}"
                          for name, (slack, _) in zip(exit_loads, exit_slacks)))
    crossing = [(slack, end, start) for end, (slack, start) in slacks.items()
                if tree_of.get(instance_of(start)) == "register"
                and tree_of.get(instance_of(end), "").startswith("group")]
    if crossing:
        slack, end, start = min(crossing)
        print(f"paths from the register tree into the group trees: {len(crossing)} endpoints, worst hold "
              f"{slack:.3f} ns ({start} to {end})")
    return failures



def shift_power(folder, chains, trees, volts, period, continuous, used):
    """Sign-off's power of a shift workload, shared out over the groups: each
    group's flops and tree cells switch in one test clock cycle of three."""
    failures = []
    folder = Path(folder)
    report = folder / "report.json"
    table_file = folder / "power" / "instances.tsv"
    if not report.is_file() or not table_file.is_file():
        return [f"{folder}: no power report of the shift workload"]
    check = json.loads(report.read_text())["checks"].get("power", {})
    total_item = [item["text"] for item in check.get("items", []) if item["name"] == "total"]
    if check.get("status") != "pass" or not total_item or "mode shift" not in total_item[0]:
        return [f"{folder}: the power check did not pass in shift mode ({check.get('status')})"]
    window = [note for note in check.get("notes", []) if note.startswith("activity is counted")]
    if not window and not continuous:
        failures.append(f"{folder}: the power is counted over the whole run, not over its shift phase")

    owner = {}
    for row in chains:
        owner[row["instance"]] = f"group {row['group']}"
    for tree, (_, repeaters, sinks) in trees.items():
        side = "group 0" if tree == "register" else "common" if tree == "test clock" else tree
        for name in repeaters:
            owner[name] = side
        if side == "common":
            for name, _ in sinks:
                owner[name] = side
    watts = defaultdict(float)
    switching = 0.0
    with open(table_file) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = plain(row["instance"])
            if (name.startswith(SPARE) and name not in used) or IDLE_CELL.match(row["cell"]):
                watts["idle"] += float(row["total_w"])
                switching += abs(float(row["internal_w"])) + abs(float(row["switching_w"]))
                continue
            watts[owner.get(name, "other")] += float(row["total_w"])
    if switching > 0:
        failures.append(f"{table_file}: spare and decap cells switch, {switching * 1e6:.2f} uW")
    groups = [f"group {group}" for group in range(GROUPS)]
    if any(watts[group] <= 0 for group in groups + ["common"]):
        return [f"{table_file}: no power on {', '.join(g for g in groups + ['common'] if watts[g] <= 0)}"]

    print(f"\nShift power by group, {total_item[0]}, " + (window[0] if window else "over the whole run"))
    charge = {side: watts[side] * period / volts * 1000 for side in groups + ["common", "other", "idle"]}
    rows = []
    for group in groups:
        rows.append([group, f"{watts[group] * 1000:.2f}", f"{GROUPS * charge[group]:.1f}"])
    rows.append(["common", f"{watts['common'] * 1000:.2f}", f"{charge['common']:.1f}"])
    rows.append(["other", f"{watts['other'] * 1000:.2f}", f"{charge['other']:.1f}"])
    rows.append(["idle", f"{watts['idle'] * 1000:.3f}", f"{charge['idle']:.2f}"])
    print(table(["part", "mW", "pC per own edge"], rows))
    print("group: its flops and tree cells, which switch once in three cycles; common: the test clock tree "
          "and its sinks, every cycle; other: the logic behind the flop outputs, the scan enable tree and "
          "repair buffers, as a mean per cycle; idle: the leakage of the spare and decap cells")
    shared = charge["common"] + charge["other"] + charge["idle"]
    staggered = max(GROUPS * charge[group] for group in groups) + shared
    together = (sum(GROUPS * charge[group] for group in groups) + charge["common"] + GROUPS * charge["other"]
                + charge["idle"])
    print(f"staggered, worst test clock cycle: {staggered:.0f} pC, {staggered / period:.1f} mA")
    print(f"all groups on one edge:            {together:.0f} pC, {together / period:.1f} mA, "
          f"{together / staggered:.2f} times as much")
    return failures

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the final layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and SRAMs")
    parser.add_argument("--design", required=True, help="design.json, for the test clock period")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the shift mode")
    parser.add_argument("--paths", type=int, default=8, help="chain steps to list")
    parser.add_argument("--power", help="sign-off output folder of a power run of the shift workload")
    parser.add_argument("--continuous", action="store_true",
                        help="the shift workload shifts from its start to its end, so the whole run counts")
    parser.add_argument("--used", help="spares that an ECO has joined to the logic, which switch like it")
    parser.add_argument("--run", required=True, help="what made the layout, printed with the figures")
    args = parser.parse_args()

    print(f"run: {args.run}\n")
    liberty = read_liberty(args.liberty)
    volts = nominal_voltage(args.liberty[0])
    period = test_clock_period(args.design)
    netlist = Netlist(args.netlist, liberty)
    caps = read_spef_caps(args.spef)
    placement = Placement(args.def_file, args.lef)
    chains = read_chains(args.chains)
    trees = clock_trees(netlist, liberty)

    failures, flops = structure(chains, netlist, trees, placement)
    typical = read_timing(corner_folder(args.timing, "typ"), hold=False)
    fast = read_timing(corner_folder(args.timing, "fast"))
    failures += shift_charge(netlist, liberty, caps, trees, flops, volts, period, typical)
    failures += shift_hold(chains, netlist, trees, placement, fast, args.paths)
    if args.power:
        used = set(Path(args.used).read_text().split()) if args.used else set()
        failures += shift_power(args.power, chains, trees, volts, period, args.continuous, used)
    else:
        print("\nShift power by group: no power run of the shift workload given")

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan analysis: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
