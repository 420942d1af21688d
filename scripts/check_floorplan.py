#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets of the specification
UTILIZATION = 0.52
ASPECT = 1.5
CHANNEL_UM = 60.0
BALANCE = 0.05
CHAINS_PER_GROUP = 8
TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
MACRO_COLUMN = [
    "u_check/u_staging_0/u_macro",
    "u_check/u_staging_1/u_macro",
    "u_cache/u_data_0/u_macro",
    "u_cache/u_data_1/u_macro",
    "u_cache/u_data_2/u_macro",
    "u_cache/u_data_3/u_macro",
    "u_cache/u_tags/u_macro",
    "u_seq/u_base/u_macro",
    "u_bw/u_ledger_0/u_macro",
    "u_bw/u_ledger_1/u_macro",
    "u_bw/u_ledger_2/u_macro",
    "u_bw/u_ledger_3/u_macro",
]
WEST_ORDER = [["dma_rd_req_", "dma_rd_"], ["dma_wr_req_", "dma_wr_"],
              ["ctx_lkp_", "ctx_rsp_", "ctx_stop_"], ["ctx_upd_"], ["evt_"]]
NORTH_PREFIXES = ["core_clk", "core_rst_n", "reg_", "test_", "scan_"]
UNIT_GROUP = {"u_test": 0, "u_regs": 0, "u_fetch": 0, "u_decode": 0, "u_dma": 0, "u_event": 0,
              "u_mbist": 0, "u_bw": 0, "u_seq": 1, "u_check": 1, "u_cache": 2}
# the cache's lane, response, update and write data registers shift with group 1
GROUP_ONE_CACHE = re.compile(r"^u_cache/(lane|rsp_data|update_buffer|write_data)\b")
# buffers, and the gate that holds a scan output low in functional mode
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|and2)")
FILLER = re.compile(r"^sg13g2_(fill|decap)")
# spare cells, which stay off the chains
SPARE = "spare_"

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][name] = (master, location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        shapes = []
        # a pin of several ports lists each port's shapes before its place
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            port_layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            port_place = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", port)
            if not port_place:
                continue
            px, py = (int(v) for v in port_place[0])
            for layer, x0, y0, x1, y1 in port_layers:
                shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                               (px + int(x1)) / units, (py + int(y1)) / units))
        if not shapes and layers and places:
            px, py = (int(v) for v in places[0])
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                               (px + int(x1)) / units, (py + int(y1)) / units))
        design["pins"][name] = shapes
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", special.group(1)))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \(", section))
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def macro_box(design, sizes, name):
    master, (x, y, orientation) = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height, orientation


def check_outline(design, sizes, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check(height > width, f"outline: the long side is not west ({width:.1f} x {height:.1f} um)")
    check(abs(height / width - ASPECT) <= 0.005 * ASPECT,
          f"outline: aspect {height / width:.4f}, not {ASPECT}")
    heights = sorted({r[1] for r in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in design["rows"]), heights[0], max(r[2] for r in design["rows"]), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name, (master, _) in design["components"].items():
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macros += area
        elif not FILLER.match(master):
            cells += area
    utilization = (cells + macros) / core_area
    print(f"outline: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * utilization:.1f}% ({cells / 1e6:.3f} mm2 of cells, {macros / 1e6:.3f} mm2 of SRAM)")
    check(settings.get("FLOORPLAN_UTILIZATION") == str(UTILIZATION),
          f"settings: FLOORPLAN_UTILIZATION is {settings.get('FLOORPLAN_UTILIZATION')}, not {UTILIZATION}")
    check(settings.get("FLOORPLAN_ASPECT") == str(ASPECT),
          f"settings: FLOORPLAN_ASPECT is {settings.get('FLOORPLAN_ASPECT')}, not {ASPECT}")
    # The clock tree and repair still add cells, so a placed design may lie
    # below the target, never above it.
    check(utilization <= UTILIZATION + 0.005, f"outline: utilization {100 * utilization:.1f}% over the target")
    check(utilization >= UTILIZATION - 0.10, f"outline: utilization {100 * utilization:.1f}%, the core is oversized")
    return core


def check_macros(design, sizes, settings, core):
    found = sorted(n for n, (m, _) in design["components"].items() if m.startswith("RM_IHPSG13"))
    if not check(found == sorted(MACRO_COLUMN), f"macros: {found} differ from the column"):
        return
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    boxes = [macro_box(design, sizes, name) for name in MACRO_COLUMN]
    order = sorted(range(len(boxes)), key=lambda i: boxes[i][1])
    check(order == list(range(len(boxes))), "macros: the column is not in data-flow order south to north")
    for index, (name, box) in enumerate(zip(MACRO_COLUMN, boxes)):
        x0, y0, x1, y1, orientation = box
        south = index % 2 == 0
        check(orientation == ("FS" if south else "N"),
              f"macros: {name} is {orientation}, its pin edge must face its pair's channel")
        check(abs(x1 - core[2]) < 0.5, f"macros: {name} is not on the east edge of the core")
        check(core[0] <= x0 and core[1] - 0.01 <= y0 and y1 <= core[3] + 0.01, f"macros: {name} leaves the core")
        if south:
            channel = boxes[index + 1][1] - y1
            check(channel >= CHANNEL_UM, f"macros: the channel above {name} is {channel:.1f} um")
    for a in range(len(boxes)):
        for b in range(a + 1, len(boxes)):
            overlap = (boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                       and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3])
            check(not overlap, f"macros: {MACRO_COLUMN[a]} overlaps {MACRO_COLUMN[b]}")
    intruders = 0
    for name, (master, place) in design["components"].items():
        if master.startswith("RM_IHPSG13") or place is None or FILLER.match(master):
            continue
        width, height = sizes[master]
        x, y = place[0], place[1]
        for x0, y0, x1, y1, _ in boxes:
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                intruders += 1
                break
    check(intruders == 0, f"keep-out: {intruders} cells within {halo} um of a macro")
    print(f"macros: {len(boxes)} in one column on the east edge, halo {halo} um")


def base_bit(name):
    match = re.fullmatch(r"(.*?)\\?\[(\d+)\\?\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(design, sizes):
    x0, y0, x1, y1 = design["die"]
    west, north = [], []
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if not check(len(shapes) == 1, f"pins: {name} has {len(shapes)} shapes"):
            continue
        layer, a, b, c, d = shapes[0]
        if a <= x0 + 0.01:
            west.append((name, layer, (b + d) / 2))
        elif d >= y1 - 0.01:
            north.append((name, layer, (a + c) / 2))
        else:
            failures.append(f"pins: {name} is neither on the west nor on the north edge")
    for name, layer, _ in west:
        check(layer == "Metal3", f"pins: {name} is on {layer}, not Metal3")
        check(not any(name.startswith(p) for p in NORTH_PREFIXES), f"pins: {name} belongs on the north edge")
    for name, layer, _ in north:
        check(any(name.startswith(p) for p in NORTH_PREFIXES) or name == "reg_clk",
              f"pins: {name} belongs on the west edge")
    west.sort(key=lambda pin: pin[2])
    rank = []
    for name, _, _ in west:
        group = next((g for g, prefixes in enumerate(WEST_ORDER) if any(name.startswith(p) for p in prefixes)), None)
        check(group is not None, f"pins: {name} is in no west group")
        rank.append(group)
    check(rank == sorted(rank), "pins: the west groups are not in the order DMA read, DMA write, "
                                "context return, context update, event from the south")
    last = {}
    for name, _, y in west:
        base, bit = base_bit(name)
        if base in last:
            check(bit > last[base], f"pins: {name} lies south of a lower bit")
        last[base] = bit
    pitches = [b[2] - a[2] for a, b in zip(west, west[1:])]
    pitch = min(pitches) if pitches else 0
    check(1.5 <= pitch <= 3.0, f"pins: west pitch {pitch:.2f} um")
    for net in ("VDD", "VSS"):
        shapes = design["pins"].get(net, [])
        top = sum(1 for s in shapes if s[4] >= y1 - 0.01 and s[0] == TOP_LAYER)
        bottom = sum(1 for s in shapes if s[2] <= y0 + 0.01 and s[0] == TOP_LAYER)
        check(top == 3 and bottom == 3, f"pins: {net} has {top} north and {bottom} south taps on {TOP_LAYER}")
        for layer, a, _, c, _ in shapes:
            near = min(abs((a + c) / 2 - (x1 - x0) * k / 6) for k in (1, 3, 5))
            check(near <= 25, f"pins: a {net} tap at {(a + c) / 2:.1f} um is off the sixths of the width")
    print(f"pins: {len(west)} west at {pitch:.2f} um or more, {len(north)} north")


def source_of(design, drivers, masters, instance, pin):
    """The instance whose output reaches this input, behind buffers."""
    net = design["pin_net"].get((instance, pin))
    while net is not None:
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, out = driver
        if inst == "PIN" or not PASS_THROUGH.match(masters.get(inst, "")):
            return driver
        net = design["pin_net"].get((inst, "A"))
    return None


def check_chains(design, chain_file):
    masters = {name: master for name, (master, _) in design["components"].items()}
    design["pin_net"] = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            design["pin_net"][(inst, pin)] = net
            if inst == "PIN" and pin.startswith("scan_in"):
                drivers[net] = ("PIN", pin)
            elif inst != "PIN" and pin in ("Q", "X", "L_HI", "L_LO", "Y"):
                drivers[net] = (inst, pin)
    rows = [line.split("\t") for line in Path(chain_file).read_text().splitlines()[1:] if line.strip()]
    chains = defaultdict(list)
    for chain, group, position, instance, kind, clock in rows:
        chains[int(chain)].append((int(group), instance, kind))
    check(sorted(chains) == list(range(3 * CHAINS_PER_GROUP)), f"chains: {len(chains)} chains, not 24")
    seen = set()
    lengths = defaultdict(list)
    for chain, members in sorted(chains.items()):
        group = chain // CHAINS_PER_GROUP
        flops = [m for m in members if m[2] == "flop"]
        lengths[group].append(len(flops))
        previous = ("PIN", f"scan_in[{chain}]")
        for member_group, instance, kind in members:
            check(member_group == group, f"chains: {instance} of chain {chain} is in group {member_group}")
            if kind == "flop":
                unit = instance.split("/")[0]
                expected_group = 1 if GROUP_ONE_CACHE.match(instance) else UNIT_GROUP.get(unit)
                check(expected_group == group, f"chains: {instance} of {unit} is in group {group}")
                check(instance not in seen, f"chains: {instance} is in two chains")
                seen.add(instance)
                source = source_of(design, drivers, masters, instance, "SCD")
            else:
                source = source_of(design, drivers, masters, instance, "D")
            expected = previous[0] if previous[0] != "PIN" else "PIN"
            check(source is not None and source[0] == expected and (expected != "PIN" or
                  source[1].replace("\\", "") == previous[1]),
                  f"chains: {instance} in chain {chain} is not fed by {previous[1] if expected == 'PIN' else expected}")
            previous = (instance, "Q")
        last = members[-1][1]
        check(not last.endswith("u_stage_0"), f"chains: chain {chain} ends on a synchronizer's first stage")
        out = design["pin_net"].get(("PIN", f"scan_out[{chain}]")) or design["pin_net"].get(
            ("PIN", f"scan_out\\[{chain}\\]"))
        reached = None
        while out is not None:
            reached = drivers.get(out)
            if reached is None or not PASS_THROUGH.match(masters.get(reached[0], "")):
                break
            out = design["pin_net"].get((reached[0], "A"))
        check(reached is not None and reached[0] == last, f"chains: scan_out[{chain}] is not driven by {last}")
    scan_flops = {n for n, m in masters.items() if m.startswith("sg13g2_sdfrbpq") and not n.startswith(SPARE)}
    check(scan_flops == seen, f"chains: {len(scan_flops - seen)} scan flops are in no chain, "
                              f"{len(seen - scan_flops)} chain entries are no scan flop")
    plain = [n for n, m in masters.items() if re.match(r"sg13g2_dfrbp", m) and "shift_ring" not in n]
    check(not plain, f"chains: {len(plain)} flops were not swapped, such as {plain[:3]}")
    for group, counts in sorted(lengths.items()):
        spread = (max(counts) - min(counts)) / max(counts) if counts and max(counts) else 1
        check(spread <= BALANCE, f"chains: group {group} lengths {min(counts)} to {max(counts)}, "
                                 f"{100 * spread:.1f}% apart")
        print(f"chains: group {group}, {len(counts)} chains of {min(counts)} to {max(counts)} flops")


def check_layers(design, settings, pdn_script):
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"),
          f"settings: MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    used = design["special_layers"] | design["wire_layers"] | {s[0] for shapes in design["pins"].values()
                                                               for s in shapes}
    check(CHIP_LAYER not in used, f"layers: the design draws on {CHIP_LAYER}")
    commands = [line for line in Path(pdn_script).read_text().splitlines() if not line.lstrip().startswith("#")]
    check(not any(CHIP_LAYER in line for line in commands), f"settings: the power grid names {CHIP_LAYER}")
    print(f"layers: {', '.join(sorted(used))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.config)
    design = read_def(args.def_file)
    core = check_outline(design, sizes, settings)
    check_macros(design, sizes, settings, core)
    check_pins(design, sizes)
    check_chains(design, args.chains)
    check_layers(design, settings, args.pdn)

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
