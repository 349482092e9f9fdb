#!/usr/bin/env python3
"""Spine track use from the global routing guides of the top."""

import argparse
import struct
import sys
import zlib

# Horizontal layers: track pitch in um, the router's derate, and the share of
# tracks under the spine's supply straps. M2 counts six tracks a row, as the
# seventh lies under the rail. Each M6 strap takes six of 84 tracks in 5.4 um.
HORIZONTAL = {"M2": (0.270 / 6, 0.50, 0.0), "M4": (0.048, 0.25, 0.0), "M6": (0.064, 0.25, 6 / 84)}


def read_guides(path):
    """Yield (net, layer, x1, y1, x2, y2) for every guide box."""
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif len(words) == 1:
                net = words[0]
            elif len(words) >= 5 and net is not None:
                x1, y1, x2, y2 = (float(value) for value in words[:4])
                yield net, words[4], x1, y1, x2, y2


def write_png(path, width, height, pixels):
    """Write rows of (r, g, b) tuples as an RGB PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(share):
    """Blue for an empty gcell, then green, yellow and red at full use."""
    share = max(0.0, min(share, 1.0))
    if share < 0.5:
        step = share / 0.5
        return (0, int(255 * step), int(255 * (1 - step)))
    if share < 0.75:
        step = (share - 0.5) / 0.25
        return (int(255 * step), 255, 0)
    step = (share - 0.75) / 0.25
    return (255, int(255 * (1 - step)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--spine", type=float, nargs=2, required=True, metavar=("BOTTOM", "TOP"))
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x of each channel centre, um")
    parser.add_argument("--table", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    bottom, top = args.spine
    crossing = {cut: {layer: set() for layer in HORIZONTAL} for cut in args.cuts}
    over_tiles = {cut: set() for cut in args.cuts}
    boxes = []
    gcell = None
    for net, layer, x1, y1, x2, y2 in read_guides(args.guides):
        x1, y1, x2, y2 = (value / args.dbu for value in (x1, y1, x2, y2))
        side = min(x2 - x1, y2 - y1)
        if side > 0 and (gcell is None or side < gcell):
            gcell = side
        if layer not in HORIZONTAL:
            continue
        boxes.append((layer, x1, y1, x2, y2))
        for cut in args.cuts:
            if x1 < cut < x2:
                if y2 > bottom and y1 < top:
                    crossing[cut][layer].add(net)
                elif layer == "M6":
                    over_tiles[cut].add(net)
    if gcell is None:
        sys.exit(f"no guides in {args.guides}")
    print(f"gcell {gcell:.3f} um, {len(boxes)} horizontal guide boxes", flush=True)

    # Wires across each channel, against the derated tracks of the spine
    height = top - bottom
    tracks = {layer: height / pitch * (1 - straps) * (1 - derate)
              for layer, (pitch, derate, straps) in HORIZONTAL.items()}
    with open(args.table, "w") as table:
        table.write("cut_um  " + "  ".join(f"{layer:>5}" for layer in HORIZONTAL)
                    + "  spine  derated  use_pct  m6_over_tiles\n")
        for cut in args.cuts:
            counts = [len(crossing[cut][layer]) for layer in HORIZONTAL]
            total = sum(counts)
            line = (f"{cut:6.1f}  " + "  ".join(f"{count:5d}" for count in counts)
                    + f"  {total:5d}  {sum(tracks.values()):7.0f}  {100 * total / sum(tracks.values()):7.1f}"
                    + f"  {len(over_tiles[cut]):13d}")
            table.write(line + "\n")
            print(line, flush=True)

    # Map of the wires across each gcell's east edge against its derated
    # horizontal tracks, one pixel per gcell
    columns = int(args.die[0] / gcell + 0.5)
    rows = int(args.die[1] / gcell + 0.5)
    demand = [[0] * columns for _ in range(rows)]
    capacity = sum(gcell / pitch * (1 - straps) * (1 - derate) for pitch, derate, straps in HORIZONTAL.values())
    for layer, x1, y1, x2, y2 in boxes:
        if x2 - x1 <= y2 - y1:
            continue
        first = int(x1 / gcell + 0.5)
        last = min(columns, int(x2 / gcell + 0.5) - 1)
        for row in range(max(0, int(y1 / gcell + 0.5)), min(rows, int(y2 / gcell + 0.5))):
            line = demand[row]
            for column in range(first, last):
                line[column] += 1
    full = sum(1 for line in demand for value in line if value > capacity)
    print(f"gcells over the derated horizontal capacity of {capacity:.1f} tracks: {full}", flush=True)
    scale = 2
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(value / capacity) for value in demand[row] for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(args.map, columns * scale, rows * scale, pixels)


if __name__ == "__main__":
    main()
