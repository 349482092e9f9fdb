#!/usr/bin/env python3
"""Spare cell picture"""

import argparse
import re
import subprocess
import sys
import tempfile


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None:
        sys.exit("spare_picture: FAIL, no DIEAREA in " + path)
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))

    # Draw the cells grey, blocks blue and spares red, with fill, decap and taps left out
    draw = [f"viewbox 0 0 {args.width} {height}", "fill black", f"rectangle 0 0 {args.width} {height}"]
    spares = 0
    missing = set()
    layers = {"block": [], "cell": [], "spare": []}
    for name, master, x, y, orient in cells:
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        left = (x - die[0]) * scale
        top = height - (y - die[1] + cell_height) * scale
        box = f"rectangle {left:.1f} {top:.1f} {left + width * scale:.1f} {top + cell_height * scale:.1f}"
        if name.startswith("spare_c"):
            layers["spare"].append(box)
            spares += 1
        elif width > 20:
            layers["block"].append(box)
        else:
            layers["cell"].append(box)
    if missing:
        sys.exit("spare_picture: FAIL, no size for " + ", ".join(sorted(missing)))
    if spares == 0:
        sys.exit("spare_picture: FAIL, no spare cell in " + args.def_file)
    for colour, layer in (("#3050a0", "block"), ("#707070", "cell"), ("#ff2020", "spare")):
        draw.append(f"fill {colour}")
        draw.extend(layers[layer])

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as mvg:
        mvg.write("\n".join(draw) + "\n")
        mvg.flush()
        subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg.name}", args.output], check=True)
    print(f"spare_picture: {spares} spare cells drawn in {args.output}")


if __name__ == "__main__":
    main()
