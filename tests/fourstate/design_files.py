#!/usr/bin/env python3
# Simulator file list from a design description

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: design_files.py DESIGN.json OUTPUT.f")
        return 1
    design_path, output_path = Path(sys.argv[1]), Path(sys.argv[2])
    output_path.unlink(missing_ok=True)

    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        print(f"design_files: FAIL {design_path}: {error}")
        return 1

    files = design.get("files") or []
    includes = design.get("inc") or []
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]

    missing = [name for name in files + includes if not Path(name).exists()]
    if not files or missing:
        print(f"design_files: FAIL {design_path}: {len(files)} files, missing {' '.join(missing) or 'none'}")
        return 1

    lines = [f"+incdir+{name}" for name in includes]
    lines += [f"+define+{name}" for name in defines]
    lines += files
    output_path.parent.mkdir(parents=True, exist_ok=True)
    output_path.write_text("\n".join(lines) + "\n")
    print(f"design_files: {design.get('top')} from {design_path}, {len(files)} files, "
          f"{len(includes)} include folders, {len(defines)} defines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
