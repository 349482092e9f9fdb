#!/usr/bin/env python3
"""Routed change record"""

import argparse
import re
import sys


def read_def(path):
    """Components with their places, and each net's connections and wiring text."""
    components = {}
    nets = {}
    section = None
    current = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = [stripped]
                elif current is not None:
                    current.append(stripped)
                if current is not None and stripped.endswith(";"):
                    text = " ".join(current)
                    name = text[2:].split()[0]
                    head, _, wiring = text.partition(" ROUTED ")
                    head = head.split(" + ")[0]
                    pins = {pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2 + len(name):])}
                    nets[name] = {"pins": pins, "wiring": wiring}
                    current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--changed", required=True, help="routed DEF after the change")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--unchanged", action="store_true",
                        help="fail unless no cell and no net differs, for a level that must stay as it was")
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    changed_cells, changed_nets = read_def(args.changed)
    if not base_cells or not base_nets or not changed_cells or not changed_nets:
        sys.exit("eco_record: FAIL, a DEF without components or nets")

    # Cells added, removed, moved or resized
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    moved = sorted(name for name in set(base_cells) & set(changed_cells)
                   if base_cells[name][1:] != changed_cells[name][1:])
    resized = sorted(name for name in set(base_cells) & set(changed_cells)
                     if base_cells[name][0] != changed_cells[name][0])
    print(f"eco_record: cells {len(changed_cells)}, added {len(added)}, removed {len(removed)}, "
          f"moved {len(moved)}, resized {len(resized)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            print(f"eco_record: cell {label} {name}")

    # Nets whose connections or wiring changed
    rewired = []
    rerouted = []
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(name)
        after = changed_nets.get(name)
        if before is None or after is None or before["pins"] != after["pins"]:
            rewired.append(name)
        elif before["wiring"] != after["wiring"]:
            rerouted.append(name)
    print(f"eco_record: {len(rewired)} nets with new connections, {len(rerouted)} more nets with new wiring only")
    for name in rewired:
        print(f"eco_record: connections {name}")
    for name in rerouted:
        print(f"eco_record: wiring {name}")

    # Spares that the change takes: those with a pin on a net that is not their cluster's tie net
    used = set()
    for name, net in changed_nets.items():
        for instance, pin in net["pins"]:
            if instance.startswith("spare_c") and not re.match(r"spare_c\d+_lo$", name):
                used.add(instance)
    for instance in sorted(used):
        master, x, y, orient = changed_cells[instance]
        print(f"eco_record: spare {instance} {master} at ({x / args.units:.3f}, {y / args.units:.3f}) um")
    print(f"eco_record: {len(used)} spares used")
    if args.unchanged:
        changes = len(added) + len(removed) + len(moved) + len(resized) + len(rewired) + len(rerouted)
        if changes:
            print(f"eco_record: FAIL, {changes} cells and nets differ from {args.base}")
            sys.exit(1)
        print(f"eco_record: PASS, no cell and no net differs from {args.base}")


if __name__ == "__main__":
    main()
