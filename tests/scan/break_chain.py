#!/usr/bin/env python3
# Broken scan chain for the flush's bad-input test

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"\bSDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=["link", "enable"], required=True,
                        help="link: tie one scan input low; enable: tie one scan enable low")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        print(f"break_chain: FAIL no SDFH flip-flop in {arguments.netlist}")
        return 1

    # take a flop from the middle of the file, away from the chain ends
    flop = flops[len(flops) // 2]
    pin = "SI" if arguments.fault == "link" else "SE"
    connections, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}(1'b0)", flop.group(2))
    if count != 1:
        print(f"break_chain: FAIL {flop.group(1)} has no single {pin} connection")
        return 1

    broken = text[:flop.start(2)] + connections + text[flop.end(2):]
    Path(arguments.output).write_text(broken)
    print(f"break_chain: {pin} of {flop.group(1).lstrip(chr(92))} tied low in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
