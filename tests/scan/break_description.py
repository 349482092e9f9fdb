#!/usr/bin/env python3
# Broken scan description for the description check's bad-input test

import argparse
import re
import sys
from pathlib import Path

FAULTS = {
    "short": "drop the middle cell of the chain and count one cell less",
    "swap": "swap the names of two cells of the chain, a third and two thirds along",
}
CELL = re.compile(r'^(\s*)(!?)("[^"]*")\s*$')


class FaultError(Exception):
    pass


def chain_lines(lines, chain):
    """Return the line numbers of the chain's ScanLength and of its cells."""
    start = next((number for number, line in enumerate(lines)
                  if line.strip() == f'ScanChain "chain{chain}" {{'), None)
    if start is None:
        raise FaultError(f"no ScanChain chain{chain}")
    length = None
    cells = []
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("ScanLength "):
            length = number
        elif CELL.match(lines[number]):
            cells.append(number)
        elif text == "}":
            break
    if length is None or len(cells) < 3:
        raise FaultError(f"chain{chain} has no ScanLength or fewer than three cells")
    return length, cells


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a STIL scan description with one chain broken")
    parser.add_argument("--description", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=list(FAULTS), required=True,
                        help=", ".join(f"{name} to {text}" for name, text in FAULTS.items()))
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    try:
        lines = Path(arguments.description).read_text().split("\n")
        length, cells = chain_lines(lines, arguments.chain)
        if arguments.fault == "short":
            dropped = cells[len(cells) // 2]
            change = f"cell {cells.index(dropped) + 1} of chain{arguments.chain} dropped"
            count = int(re.search(r"\d+", lines[length]).group(0))
            lines[length] = re.sub(r"\d+", str(count - 1), lines[length], count=1)
            del lines[dropped]
        else:
            first, second = cells[len(cells) // 3], cells[2 * len(cells) // 3]
            one, other = CELL.match(lines[first]), CELL.match(lines[second])

            # keep each position's inversion mark, so only the order changes
            lines[first] = one.group(1) + one.group(2) + other.group(3)
            lines[second] = other.group(1) + other.group(2) + one.group(3)
            change = (f"cells {cells.index(first) + 1} and {cells.index(second) + 1} of chain{arguments.chain} "
                      f"swapped")
    except (OSError, FaultError, AttributeError) as error:
        print(f"break_description: FAIL {error}")
        return 1

    Path(arguments.output).write_text("\n".join(lines))
    print(f"break_description: {change} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
