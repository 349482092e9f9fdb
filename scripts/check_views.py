#!/usr/bin/env python3
# Pins of a level's hand-off views against the ports of its final netlist
#
# The LEF abstract and every Liberty view must carry exactly the ports of the
# level's netlist, each bit once, with the same direction. The LEF's supply
# pins are left out. A view that cannot be read, a cell that it lacks or a pin
# statement that is not understood fails the check.

import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise InputError(f"no module {top} in the netlist")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise InputError(f"unparsed port declaration '{name}' in {top}")
            bits = expand(name, int(msb) if msb else None, int(lsb) if lsb else None)
            for bit in bits:
                if bit in ports:
                    raise InputError(f"port {bit} declared twice in the netlist")
                ports[bit] = direction
    if not ports:
        raise InputError(f"module {top} declares no port")
    return ports


def lef_pins(text, top):
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, flags=re.S | re.M)
    if not macro:
        raise InputError(f"no MACRO {top} in the LEF")
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin, flags=re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, flags=re.M)
        if not direction:
            raise InputError(f"LEF pin {name} has no DIRECTION")
        if name in pins:
            raise InputError(f"LEF pin {name} appears twice")
        pins[name] = direction.group(1).lower()
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, flags=re.M))
    supplies = len(re.findall(r"^\s*USE\s+(POWER|GROUND)", body, flags=re.M))
    if declared != len(pins) + supplies:
        raise InputError(f"LEF MACRO {top} has {declared} PIN statements, {len(pins) + supplies} read")
    if not pins:
        raise InputError(f"LEF MACRO {top} has no signal pin")
    return pins


def liberty_pins(text, top):
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*\{{', text)
    if not cell:
        raise InputError(f"no cell {top} in the Liberty view")
    pins = {}
    pattern = re.compile(r'\bpin\s*\(\s*"?([^"\)\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;')
    for name, direction in pattern.findall(text, cell.end()):
        if name in pins:
            raise InputError(f"Liberty pin {name} appears twice")
        pins[name] = direction.lower()
    named = len(re.findall(r'\bpin\s*\(', text[cell.end():]))
    if named != len(pins):
        raise InputError(f"Liberty cell {top} has {named} pin groups, {len(pins)} read with a direction")
    if not pins:
        raise InputError(f"Liberty cell {top} has no pin")
    return pins


def compare(label, view, ports):
    faults = []
    for bit in sorted(set(ports) - set(view)):
        faults.append(f"{label}: port {bit} of the netlist is missing")
    for bit in sorted(set(view) - set(ports)):
        faults.append(f"{label}: pin {bit} is not a port of the netlist")
    for bit in sorted(set(view) & set(ports)):
        if view[bit] != ports[bit]:
            faults.append(f"{label}: pin {bit} is {view[bit]}, the netlist's port is {ports[bit]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--lib", required=True, type=Path, action="append")
    args = parser.parse_args()
    try:
        ports = netlist_ports(args.netlist.read_text(), args.top)
        faults = compare(args.lef.name, lef_pins(args.lef.read_text(), args.top), ports)
        for lib in args.lib:
            faults += compare(lib.name, liberty_pins(lib.read_text(), args.top), ports)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"views: FAIL {args.top}: {error}")
        return 1
    for fault in faults[:20]:
        print(f"views: {fault}")
    if faults:
        print(f"views: FAIL {args.top}: {len(faults)} mismatches")
        return 1
    print(f"views: PASS {args.top}: {len(ports)} port bits, LEF and {len(args.lib)} Liberty views agree with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
