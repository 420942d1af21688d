#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH_Y = 0.42

# SRAM column, south to north, in the order of the data flow. Each pair faces
# its pin edges into a shared channel: the south macro is mirrored (MX).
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

# west edge, south to north, in the order of the transfer complex
WEST_GROUPS = [
    ("DMA read", ["dma_rd_req_", "dma_rd_"]),
    ("DMA write", ["dma_wr_req_", "dma_wr_"]),
    ("context return", ["ctx_lkp_", "ctx_rsp_", "ctx_stop_"]),
    ("context update", ["ctx_upd_"]),
    ("event", ["evt_"]),
]

# north edge, west to east
NORTH_GROUPS = [
    ("clocks and resets", ["core_clk", "core_rst_n", "reg_clk", "reg_rst_n"]),
    ("register port", ["reg_"]),
    ("test", ["test_clk", "test_mode", "scan_en", "scan_in", "scan_out", "scan_phase"]),
]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def order_ports(ports, groups, take):
    bases = []
    for port in ports:
        base = split_bit(port)[0]
        if base not in bases:
            bases.append(base)
    ordered = []
    for title, prefixes in groups:
        members = []
        for rank, prefix in enumerate(prefixes):
            for port in ports:
                base, bit = split_bit(port)
                if port in take and base.startswith(prefix):
                    members.append((rank, bases.index(base), bit, port))
                    take.discard(port)
        ordered.append((title, [port for *_, port in sorted(members)]))
    return ordered


def pin_edge_on_gcell(y, height, south, gcell):
    # A gcell that the pin edge cuts keeps few tracks for the pins it holds,
    # so the macro moves by whole rows, the least way, until its pin edge
    # lies within 0.5 to 1.5 um past a gcell line, into the macro.
    def fits(candidate):
        edge = candidate + height if south else candidate
        offset = edge % gcell if south else gcell - edge % gcell
        return 0.5 <= offset <= 1.5
    for rows in sorted(range(-40, 41), key=abs):
        candidate = round(y + rows * ROW_HEIGHT, 3)
        if fits(candidate):
            return candidate
    raise SystemExit(f"floorplan: no row near {y} puts the pin edge next to a gcell line")


def core_size(args, design, macro_area):
    if args.size_from == "plan":
        area = args.core_plan[0] * args.core_plan[1]
    else:
        area = (args.cell_area + macro_area) / args.utilization
    # die of the given aspect, core inset by the margins; the margins are whole
    # sites across and whole rows up, so the rows start on the core's edge
    margin_x, margin_y = args.margin
    ratio = args.aspect
    linear = 2 * margin_y + 2 * ratio * margin_x
    width = (linear + math.sqrt(linear ** 2 - 4 * ratio * (4 * margin_x * margin_y - area))) / (2 * ratio)
    core_width = snap(width - 2 * margin_x, SITE_WIDTH)
    core_height = snap(ratio * width - 2 * margin_y, ROW_HEIGHT)
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, nargs=2, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--mouth", type=float, required=True)
    parser.add_argument("--gcell", type=float, required=True)
    parser.add_argument("--size-from", choices=["plan", "measured"], required=True)
    parser.add_argument("--core-plan", type=float, nargs=2, required=True)
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--west-layer", required=True)
    parser.add_argument("--north-layer", required=True)
    parser.add_argument("--widen", nargs="*", default=[])
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    macros = {macro["name"]: macro for macro in design["macros"]}
    unknown = sorted(set(macros) - set(MACRO_COLUMN))
    missing = sorted(set(MACRO_COLUMN) - set(macros))
    if unknown or missing:
        raise SystemExit(f"floorplan: macros not in the column table {unknown}, missing from the design {missing}")
    macro_area = sum(m["width"] * m["height"] for m in macros.values())

    core_width, core_height = core_size(args, design, macro_area)
    margin_x, margin_y = args.margin
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))

    # macro column: pairs face a channel, and back-to-back pairs stand two halos apart
    pairs = len(MACRO_COLUMN) // 2
    stacked = sum(macros[name]["height"] for name in MACRO_COLUMN)
    gap = 2 * args.halo
    channel = (core_height - stacked - (pairs - 1) * gap) / pairs
    if channel < args.channel:
        raise SystemExit(f"floorplan: channel of {channel:.1f} um is under {args.channel} um")
    placements = []
    y = core[1]
    for index, name in enumerate(MACRO_COLUMN):
        macro = macros[name]
        south = index % 2 == 0
        x = snap_down(core[2] - macro["width"], SITE_WIDTH)
        row_y = core[1] + snap_down(y - core[1], ROW_HEIGHT)
        if 0 < index < len(MACRO_COLUMN) - 1:
            row_y = pin_edge_on_gcell(row_y, macro["height"], south, args.gcell)
        placements.append((name, x, round(row_y, 3), "MX" if south else "R0"))
        y = row_y + macro["height"] + (channel if south else gap)
    # Rows and gcells rarely agree, so the pin edge rule can leave a channel up
    # to a gcell short of the plan. The north macro of each pair named in
    # --widen takes the nearest pin-edge row up that gives its channel at least
    # the plan's height, and must still stand a gcell clear of every macro
    # behind it.
    for name in args.widen:
        if name not in MACRO_COLUMN or MACRO_COLUMN.index(name) % 2 == 0 \
                or MACRO_COLUMN.index(name) == len(MACRO_COLUMN) - 1:
            raise SystemExit(f"floorplan: {name} is not the north macro of a pair below the last")
        index = MACRO_COLUMN.index(name)
        _, x, row_y, orientation = placements[index]
        macro = macros[name]
        south_top = placements[index - 1][2] + macros[MACRO_COLUMN[index - 1]]["height"]
        for rows in range(0, 41):
            candidate = round(row_y + rows * ROW_HEIGHT, 3)
            if candidate - south_top >= channel and pin_edge_on_gcell(candidate, macro["height"], False, args.gcell) == candidate:
                break
        else:
            raise SystemExit(f"floorplan: no pin-edge row gives {name} a channel of {channel:.1f} um")
        for other, ox, oy, _ in placements[index + 1:]:
            width = macros[other]["width"]
            if ox < x + macro["width"] and x < ox + width and oy - (candidate + macro["height"]) < args.gcell:
                raise SystemExit(f"floorplan: {name} widened comes within a gcell of {other}")
        placements[index] = (name, x, candidate, orientation)

    top = placements[-1][2] + macros[MACRO_COLUMN[-1]]["height"]
    if top > core[3]:
        raise SystemExit(f"floorplan: the macro column ends at {top:.2f} um, above the core")
    column_west = min(x for _, x, _, _ in placements)

    # The nets to both pin edges of a channel enter it from the west, and the
    # cells placed at its mouth take the tracks they need: keep the mouth free
    # of cells on both sides of the column edge, wherever both macros of the
    # pair end on one west edge.
    # Global placement also keeps out of the rest of such a channel, since the
    # cells it put there sent their nets out through the same mouth.
    mouths = []
    channels = []
    for south, north in zip(placements[0::2], placements[1::2]):
        if south[1] == north[1] and args.mouth > 0:
            top = south[2] + macros[south[0]]["height"]
            mouths.append((round(south[1] - args.mouth, 3), round(top, 3), round(south[1] + args.mouth, 3), north[2]))
            east = min(south[1] + macros[south[0]]["width"], north[1] + macros[north[0]]["width"])
            channels.append((round(south[1] + args.mouth, 3), round(top, 3), round(east, 3), north[2]))

    # pins
    ports = [port["name"] for port in design["ports"]]
    free = set(ports)
    west = order_ports(ports, WEST_GROUPS, free)
    north = order_ports(ports, NORTH_GROUPS, free)
    if free:
        raise SystemExit(f"floorplan: ports in no pin group: {sorted(free)}")

    lines = []
    total = sum(len(members) for _, members in west)
    span = core_height
    pitch = snap_down(span / total, TRACK_PITCH_Y)
    start = core[1]
    for title, members in west:
        share = span * len(members) / total
        first = start + (share - pitch * (len(members) - 1)) / 2
        lines.append(f"# {title}")
        for index, port in enumerate(members):
            position = snap(first + index * pitch, TRACK_PITCH_Y)
            lines.append(f"place_pin -pin_name {{{port}}} -layer {args.west_layer} "
                         f"-location {{{die[0]} {position}}} -force_to_die_boundary")
        start += share

    total = sum(len(members) for _, members in north)
    span = column_west - args.halo - core[0]
    pitch = snap_down(span / total, SITE_WIDTH)
    position = core[0] + (span - pitch * (total - 1)) / 2
    for title, members in north:
        lines.append(f"# {title}")
        for port in members:
            lines.append(f"place_pin -pin_name {{{port}}} -layer {args.north_layer} "
                         f"-location {{{snap(position, SITE_WIDTH)} {die[3]}}} -force_to_die_boundary")
            position += pitch
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    table = "\n".join(f"  {name} {{{{{x} {y}}} {orientation}}}" for name, x, y, orientation in placements)
    mouth_table = "\n".join("  {" + " ".join(str(v) for v in box) + "}" for box in mouths)
    channel_table = "\n".join("  {" + " ".join(str(v) for v in box) + "}" for box in channels)
    (out / "macros.tcl").write_text(f"""set column {{
{table}
}}

set found {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    lappend found [$inst getName]
  }}
}}
if {{[lsort $found] ne [lsort [dict keys $column]]}} {{
  error "macros in the design differ from the column: $found"
}}

dict for {{name place}} $column {{
  place_macro -macro_name $name -location [lindex $place 0] -orientation [lindex $place 1] -exact
}}

# channel mouths kept free of cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach box {{
{mouth_table}
}} {{
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {{round($x0 * $dbu)}}] [expr {{round($y0 * $dbu)}}] \\
    [expr {{round($x1 * $dbu)}}] [expr {{round($y1 * $dbu)}}]
}}

# channels behind the mouths, kept clear of global placement only
foreach box {{
{channel_table}
}} {{
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {{round($x0 * $dbu)}}] [expr {{round($y0 * $dbu)}}] \\
    [expr {{round($x1 * $dbu)}}] [expr {{round($y1 * $dbu)}}]]
  $blockage setSoft
}}
""")

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(str(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")

    summary = {
        "die": die,
        "core": core,
        "channel_um": round(channel, 2),
        "channel_mouths": mouths,
        "channel_soft_blockages": channels,
        "west_pin_pitch_um": snap_down(core_height / sum(len(m) for _, m in west), TRACK_PITCH_Y),
        "macros": placements,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: die {die[2]} x {die[3]}, core {core_width} x {core_height}, channel {channel:.1f} um")


if __name__ == "__main__":
    main()
