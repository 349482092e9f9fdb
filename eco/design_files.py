# ECO design files

import argparse
import json
import sys
from pathlib import Path

# the sources that the ECO tree holds, as the base design files name them
PATCHED = ("rtl/", "tb/", "model/", "tests/cases/", "doc/specification.rst")


def into_tree(value, tree, moved, missing):
    if isinstance(value, dict):
        return {key: into_tree(item, tree, moved, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [into_tree(item, tree, moved, missing) for item in value]
    if isinstance(value, str) and value.startswith(PATCHED):
        path = f"{tree}/{value}"
        if not Path(path).exists():
            missing.append(path)
        moved.append(path)
        return path
    return value


def main():
    parser = argparse.ArgumentParser(description="Point a design file at the patched ECO tree")
    parser.add_argument("--tree", required=True, help="the patched tree, from the repository root")
    parser.add_argument("base", help="design file, such as designs/txp_tile.json")
    parser.add_argument("output", help="design file to write")
    arguments = parser.parse_args()

    # Remove the old output first, so that a failed run leaves no design file behind.
    output = Path(arguments.output)
    output.unlink(missing_ok=True)

    tree = arguments.tree.rstrip("/")
    base = json.loads(Path(arguments.base).read_text())
    moved = []
    missing = []
    design = into_tree(base, tree, moved, missing)

    if missing:
        for path in missing:
            print(f"design_files: FAIL {arguments.base} names {path}, which the tree does not hold")
        return 1
    if not any(path.startswith(f"{tree}/rtl/") for path in moved):
        print(f"design_files: FAIL {arguments.base} names no RTL file")
        return 1

    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_files: {output}, {len(moved)} paths moved into {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
