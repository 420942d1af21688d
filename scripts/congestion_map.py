#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

from layout_def import FILLER, Layout, read_lef_sizes

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_congestion(path, log):
    # The router writes no report when no edge is over. The stage's log must
    # show the routing run that names the report, and the stage removes old
    # reports before it starts.
    if log is not None:
        if not any(line.startswith("global_route ") and str(path) in line for line in Path(log).read_text().splitlines()):
            raise SystemExit(f"{log}: no global route wrote {path}")
        if not Path(path).exists():
            return []
    text = Path(path).read_text()
    edges = [(kind, int(capacity), int(usage), int(over), *map(float, box))
             for kind, capacity, usage, over, *box in VIOLATION.findall(text)]
    # every report entry must be read, or the map would show less than there is
    if len(edges) != text.count("violation type:"):
        raise SystemExit(f"{path}: read {len(edges)} of {text.count('violation type:')} entries")
    return edges


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", help="log of the global route stage that should have written the report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    parser.add_argument("--bin", type=float, default=100.0, help="summary bin in um")
    parser.add_argument("--check", action="store_true", help="fail on any edge over the adjusted capacity")
    args = parser.parse_args()

    edges = read_congestion(args.report, args.log)
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    x0, y0, x1, y1 = layout.die
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour, blend=1.0):
        bx0, by0, bx1, by1 = box
        for py in range(max(0, int((y1 - by1) * args.scale)), min(height, int((y1 - by0) * args.scale) + 1)):
            for px in range(max(0, int((bx0 - x0) * args.scale)), min(width, int((bx1 - x0) * args.scale) + 1)):
                index = 3 * (py * width + px)
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + blend * (colour[channel] - old))

    # cells grey, SRAMs green
    for master, location in layout.components.values():
        if location is None or FILLER.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (location[0], location[1], location[0] + w, location[1] + h)
        if master.startswith("RM_IHPSG13"):
            fill(box, (40, 110, 40))
        else:
            fill(box, (120, 120, 120), 0.5)

    # edges over the adjusted capacity, brighter red for more tracks over
    bins = Counter()
    totals = Counter()
    for kind, capacity, usage, over, bx0, by0, bx1, by1 in edges:
        fill((bx0, by0, bx1, by1), (255, 40, 40), min(1.0, 0.35 + 0.2 * over))
        bins[(int(bx0 // args.bin) * args.bin, int(by0 // args.bin) * args.bin)] += over
        totals[kind] += over
    write_png(args.out, pixels, width, height)

    print(f"congestion map: {len(edges)} gcell edges over the adjusted capacity by "
          f"{sum(totals.values())} tracks ({', '.join(f'{k.lower()} {v}' for k, v in sorted(totals.items()))})")
    for (bx, by), over in bins.most_common(8):
        print(f"  {over:5d} tracks in ({bx:.0f}, {by:.0f}) - ({bx + args.bin:.0f}, {by + args.bin:.0f}) um")
    if args.check:
        print("route overflow: " + ("FAIL" if edges else "PASS"))
        return 1 if edges else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
