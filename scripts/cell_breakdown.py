#!/usr/bin/env python3
# Cell breakdown of a routed level

import argparse
import collections
import re
import sys


def fail(message):
    print(f"cell_breakdown: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Return {macro: (class, {pin: direction})} from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", {}]
                elif macro and words[0] == "CLASS" and not macros[macro][0]:
                    macros[macro][0] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro][1][pin] = ""
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro][1][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
        print(f"cell_breakdown: read {path}")
    if not macros:
        fail("no MACRO in the LEF files")
    return {name: (kind, pins) for name, (kind, pins) in macros.items()}


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path, top):
    """Return {flat instance name: cell} of the leaf cells under the top module."""
    modules = {}
    module = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open_text(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                modules[module] = []
                continue
            if words[0] == "endmodule":
                module = None
                continue
            match = instance.match(line)
            if module and match and match.group(1) not in keywords:
                modules[module].append((match.group(1), unescape(match.group(2).lstrip("\\"))))
    print(f"cell_breakdown: read {path}, {len(modules)} modules")
    if module is not None:
        fail(f"module {module} in {path} has no endmodule")
    if top not in modules:
        fail(f"no module {top} in {path}")

    # Flatten the hierarchy as the layout names it, parent/child
    leaves = {}
    work = [("", top)]
    while work:
        prefix, name = work.pop()
        for cell, instance_name in modules[name]:
            full = f"{prefix}/{instance_name}" if prefix else instance_name
            if cell in modules:
                work.append((full, cell))
            else:
                leaves[full] = cell
    if not leaves:
        fail(f"no cells under {top} in {path}")
    return leaves


def read_def(path):
    """Return the components {name: master} and the nets {name: [(instance, pin)]}."""
    components = {}
    nets = {}
    declared = {}
    ended = set()
    section = None
    statement = []
    with open_text(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # Take the name and master of a component, the connections of a net
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                head = text.split()
                components[unescape(head[1])] = head[2]
            else:
                header = text.split(" + ")[0].rstrip(" ;").split()
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header[2:]))
                nets[unescape(header[1])] = [(unescape(inst), pin) for inst, pin in connections]
    print(f"cell_breakdown: read {path}, {len(components)} components, {len(nets)} nets")
    found = {"COMPONENTS": len(components), "NETS": len(nets)}
    for name, count in found.items():
        if name not in ended:
            fail(f"no complete {name} section in {path}")
        if declared[name] != count:
            fail(f"{path} declares {declared[name]} {name.lower()} and holds {count}")
    return components, nets


def base_name(name):
    return name.rsplit("/", 1)[-1]


def kind_of_cell(cell, lef):
    if cell not in lef:
        fail(f"no LEF macro for {cell}")
    kind = lef[cell][0]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "filler"
    if kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
        return "tap"
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    return "logic"


def synthesized_category(cell):
    if re.match(r"^(SDF|DFF)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    return "logic"


def added_category(name, cell):
    """Name the step that adds a cell, by the prefix that step gives it."""
    base = base_name(name)
    if base.startswith("hold") or cell.startswith("HB"):
        return "hold buffers"
    if re.match(r"^(input|output)\d+$", base):
        return "port buffers"
    if re.match(r"^(rebuffer|split|load_slew|wire|max_cap|fanout)\d+$", base):
        return "repeaters"
    if re.match(r"^(remap|clone)\d+$", base):
        return "rebuilt logic"
    if base.startswith("clkbuf_"):
        return "clock tree, tree builder"
    if re.match(r"^clk_.*delay_\d+$", base):
        return "clock tree, delay cells"
    if base.startswith("clk_"):
        return "clock tree, trunk, H-tree, taps and branch roots"
    return "other"


ORDER = [
    "registers", "clock gates", "logic", "ties", "port buffers", "repeaters", "rebuilt logic",
    "hold buffers", "clock tree, trunk, H-tree, taps and branch roots", "clock tree, delay cells",
    "clock tree, tree builder", "other",
]


def is_buffer(cell, lef):
    pins = lef[cell][1]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    return re.match(r"^(BUF|HB|INV)", cell) is not None and inputs == ["A"]


def trace_hold(components, nets, lef, hold_cells):
    """Sort the hold cells by where their buffer chain starts and ends."""
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    # Find the source of a net: a port, or an instance's output pin
    def source(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("port", pin)
            cell = components.get(inst)
            if cell and lef[cell][1].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    # Walk back through buffers to the chain's start, and forward to its loads
    def chain_start(inst):
        for _ in range(64):
            driver = source(pin_net.get((inst, "A"), ""))
            if driver is None or driver[0] == "port" or not is_buffer(components[driver[0]], lef):
                return driver
            inst = driver[0]
        return None

    def chain_loads(inst):
        loads = []
        work = [inst]
        while work:
            current = work.pop()
            for load, pin in nets.get(pin_net.get((current, "Y"), ""), []):
                if load == current:
                    continue
                if load == "PIN":
                    loads.append(("port", pin))
                elif is_buffer(components[load], lef) and pin == "A":
                    work.append(load)
                else:
                    loads.append((load, pin))
        return loads

    places = collections.Counter()
    examples = {}
    for inst in hold_cells:
        start = chain_start(inst)
        loads = chain_loads(inst)
        if start and start[0] == "port":
            place = "behind input " + re.sub(r"\[\d+\]$", "", start[1])
        elif loads and all(pin in ("SI", "scan_in") or pin.startswith("scan_in") for _, pin in loads):
            place = "on scan links"
        elif any(load == "port" for load, _ in loads):
            place = "before outputs"
        elif any(components.get(load) and lef[components[load]][0].startswith("BLOCK") for load, _ in loads):
            place = "into macros"
        else:
            place = "other paths"
        places[place] += 1
        if loads:
            load, pin = loads[0]
            examples.setdefault(place, f"{inst} into " + (f"port {pin}" if load == "port" else f"{load}/{pin}"))
        else:
            examples.setdefault(place, inst)
    return places, examples


def main():
    parser = argparse.ArgumentParser(description="Break the growth from synthesized to routed cells down by the step that added them.")
    parser.add_argument("--top", required=True, help="top module of the synthesized netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    synthesized = read_netlist(args.synth, args.top)
    components, nets = read_def(args.design)

    # Sort the synthesized cells
    before = collections.Counter()
    excluded_before = collections.Counter()
    for name, cell in synthesized.items():
        kind = kind_of_cell(cell, lef)
        if kind == "logic":
            before[synthesized_category(cell)] += 1
        elif kind == "tie":
            before["ties"] += 1
        else:
            excluded_before[kind] += 1
    print(f"cell_breakdown: {sum(before.values())} synthesized cells, macros and physical cells aside")

    # Sort the routed cells: synthesized names first, then by the prefix of the step that added them
    after = collections.Counter()
    excluded_after = collections.Counter()
    resized = 0
    hold_cells = []
    port_buffers_as_hold = 0
    prefixes = collections.defaultdict(collections.Counter)
    other_examples = []
    for name, cell in components.items():
        kind = kind_of_cell(cell, lef)
        if kind in ("macro", "filler", "tap"):
            excluded_after[kind] += 1
            continue
        if kind == "tie":
            after["ties"] += 1
            continue
        if name in synthesized:
            after[synthesized_category(cell)] += 1
            resized += synthesized[name] != cell
            continue
        category = added_category(name, cell)
        after[category] += 1
        prefixes[category][re.sub(r"\d+", "N", base_name(name))] += 1
        if category == "hold buffers":
            hold_cells.append(name)
            port_buffers_as_hold += re.match(r"^(input|output)\d+$", base_name(name)) is not None
        if category == "other" and len(other_examples) < 5:
            other_examples.append(f"{name} ({cell})")
    removed = collections.Counter(cell for name, cell in synthesized.items()
                                  if name not in components and kind_of_cell(cell, lef) == "logic")

    # Print the table
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"cell_breakdown: {'category':<50} {'synthesized':>11} {'routed':>8}")
    for category in ORDER:
        if before[category] or after[category]:
            print(f"cell_breakdown: {category:<50} {before[category]:>11} {after[category]:>8}")
    print(f"cell_breakdown: {'total':<50} {total_before:>11} {total_after:>8}")
    if after["other"]:
        print(f"cell_breakdown: other, such as {', '.join(other_examples)}")
    for category in ORDER:
        if prefixes[category] and category != "other":
            names = ", ".join(f"{prefix} {count}" for prefix, count in prefixes[category].most_common(6))
            print(f"cell_breakdown: {category} by name: {names}")
    print(f"cell_breakdown: {resized} synthesized cells carry another master (scan swap, sizing, Vt)")
    print(f"cell_breakdown: {sum(removed.values())} synthesized cells removed, most of them "
          + ", ".join(f"{cell} {count}" for cell, count in removed.most_common(3)))
    print(f"cell_breakdown: {port_buffers_as_hold} port buffers sized into hold cells, counted as hold buffers")
    for kind in ("macro", "tap", "filler"):
        print(f"cell_breakdown: not counted, {kind} {excluded_before[kind]} synthesized, {excluded_after[kind]} routed")

    # Sort the hold buffers by place
    if hold_cells:
        places, examples = trace_hold(components, nets, lef, hold_cells)
        for place, count in places.most_common():
            print(f"cell_breakdown: hold buffers {place}: {count}, such as {examples[place]}")


if __name__ == "__main__":
    main()
