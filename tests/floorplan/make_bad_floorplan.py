#!/usr/bin/env python3
# Wrong floorplan for the floorplan check's bad-input test

import argparse
import re
import sys
from pathlib import Path


def move_tile(text, distance_um):
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    component = re.compile(r"^(\s*-\s+(\S+)\s+txp_tile\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    match = component.search(text)
    if not match:
        raise ValueError("no placed txp_tile component")
    x = int(match.group(3)) + int(distance_um * units)
    print(f"make_bad_floorplan: {match.group(2)} moved {distance_um} um east")
    return text[:match.start(3)] + str(x) + text[match.end(3):]


def pin_to_north(text):
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError("no DIEAREA")
    top = int(die.group(4))
    pin = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+USE\s+SIGNAL[^;]*?"
                     r"\+\s+LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)[^;]*?"
                     r"\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+N\s*;", re.M | re.S)
    match = pin.search(text)
    if not match:
        raise ValueError("no placed signal pin with orientation N")
    y = top - int(match.group(3))
    print(f"make_bad_floorplan: pin {match.group(1)} moved to the north edge")
    return text[:match.start(4)] + str(y) + text[match.end(4):]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one floorplan fault")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=["tile-moved", "pin-edge"], required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.def_file).read_text()
        if arguments.fault == "tile-moved":
            text = move_tile(text, 20.0)
        else:
            text = pin_to_north(text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"make_bad_floorplan: FAIL {arguments.def_file}: {error}")
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"make_bad_floorplan: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
