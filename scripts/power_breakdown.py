#!/usr/bin/env python3
# Power breakdown of a routed level

import argparse
import collections
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SUM_TOLERANCE = 0.001
TOP_NETS = 25
MAX_CHAIN = 1000

# Output pins of the ASAP7 cells: Y of gates and buffers, QN and Q of registers
# and latches, GCLK of the clock gate, CON and SN of the adders, H and L of ties.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

PHYSICAL = re.compile(r"^(DECAP|FILL|TAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

# The tree builder names its cells clkbuf_*, the top's own clock spine clk_*
# (trunk, H-tree, taps, branch roots, root delay), so both count as clock tree.
NAME_GROUPS = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|clk_)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repeaters", re.compile(r"^(rebuffer|split|wire|max_length|repeater|load_slew)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
)
GROUPS = (
    "clock tree", "flip-flops and clock gates", "hold buffers", "repeaters",
    "port buffers", "other logic", "spare cells", "macros", "physical cells",
)
UNNAMED_NET = re.compile(r"^(_\d+_|net\d+)$")
# Spare cells and their tie cells (flow/scripts/spare_cells.tcl): a spare's inputs are tied and its
# output is left open, so the netlist names no output pin of it
SPARE = re.compile(r"^spare_c\d+_")


class InputError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def base_name(name):
    return name.rsplit("/", 1)[-1]


def read_table(path):
    """Return [(instance, cell, internal, switching, leakage, total)] in W."""
    rows = []
    seen = set()
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise InputError(f"{path}: header is {' '.join(header)!r}, not {' '.join(COLUMNS)!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power column is not a number: {line.rstrip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise InputError(f"{path}:{number}: negative or undefined power: {line.rstrip()!r}")

            # Check that each row's parts add up to its own total
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if fields[0] in seen:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instances")
    progress(f"read {path}, {len(rows)} instances")
    return rows


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def parse_expression(words, position):
    """Return ([net bits, first is the MSB], next position) of a connection."""
    if words[position] == "{":
        bits = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = parse_expression(words, position)
            bits.extend(part)
        return bits, position + 1
    name = words[position]
    position += 1
    if position < len(words) and words[position] == "[":
        index = words[position + 1]
        if words[position + 2] != "]":
            raise InputError(f"part select {name}[{index}:...] in a connection")
        name = f"{name}[{index}]"
        position += 3
    return [name], position


def read_netlist(path, module_name):
    """Return the ports {name: (direction, [bits])} and instances {name: (cell, {pin: [bits]})}."""
    with open_text(path) as source:
        words = list(tokens(source.read()))
    progress(f"read {path}, {len(words)} tokens")

    # Find the module
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == module_name)
    except StopIteration:
        raise InputError(f"{path}: no module {module_name}")
    end = start
    while end < len(words) and words[end] != "endmodule":
        end += 1
    if end == len(words):
        raise InputError(f"{path}: module {module_name} has no endmodule")
    while words[start] != ";":
        start += 1
    body = words[start + 1:end]

    ports = {}
    instances = {}
    position = 0
    while position < len(body):
        statement_start = position
        keyword = body[position]
        try:
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "assign"):
                position += 1
                width = None
                if body[position] == "[":
                    width = (int(body[position + 1]), int(body[position + 3]))
                    position += 5
                names = []
                while body[position] != ";":
                    if body[position] != ",":
                        names.append(body[position])
                    position += 1
                position += 1
                if keyword == "assign":
                    raise InputError(f"{path}: assign statements are not followed: {' '.join(body[statement_start:position])}")
                if keyword in ("input", "output", "inout"):
                    for name in names:
                        if width:
                            high, low = width
                            step = 1 if low <= high else -1
                            bits = [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
                        else:
                            bits = [name]
                        ports[name] = (keyword, bits)
                continue

            # An instance: cell, name, then named connections
            cell, name = body[position], body[position + 1]
            if body[position + 2] != "(":
                raise InputError(f"{path}: cannot parse {' '.join(body[position:position + 6])}")
            position += 3
            pins = {}
            while body[position] != ")":
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise InputError(f"{path}: cannot parse a connection of {name}")
                pin = body[position + 1]
                position += 3
                if body[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(body, position)
                if body[position] != ")":
                    raise InputError(f"{path}: cannot parse pin {pin} of {name}")
                position += 1
            if body[position + 1] != ";":
                raise InputError(f"{path}: no ';' after instance {name}")
            position += 2
            instances[name] = (cell, pins)
        except IndexError:
            raise InputError(f"{path}: statement cut off: {' '.join(body[statement_start:statement_start + 8])}")
    if not instances:
        raise InputError(f"{path}: module {module_name} holds no instances")
    progress(f"{module_name}: {len(ports)} ports, {len(instances)} instances")
    return ports, instances


def group_of(name, cell, macros):
    if PHYSICAL.match(cell):
        return "physical cells"
    if cell in macros:
        return "macros"
    if SPARE.match(base_name(name)):
        return "spare cells"
    if SEQUENTIAL.match(cell):
        return "flip-flops and clock gates"
    base = base_name(name)
    for group, pattern in NAME_GROUPS:
        if pattern.match(base):
            return group
    return "other logic"


def strip_bits(name):
    """Take the bit and array indices and the register suffix off a name."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\.+$", "", name)


class Connectivity:
    def __init__(self, ports, instances, macros):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.input_bits = {}
        self.cones = {}
        self.output_bits = {}
        self.open_spares = 0
        for port, (direction, bits) in ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", port)
                    self.input_bits[bit] = port
                elif direction == "output":
                    self.loads[bit].append(("port", port))
                    self.output_bits[bit] = port

        # Leaf outputs drive, every other leaf pin loads
        unknown = []
        macro_pins = []
        for name, (cell, pins) in instances.items():
            if cell in macros:
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        index = f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin
                        macro_pins.append((bit, name, index))
                continue
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if not outputs:
                if SPARE.match(base_name(name)):
                    self.open_spares += 1
                else:
                    unknown.append(f"{name} ({cell})")
            self.outputs[name] = []
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                        self.outputs[name].append(bit)
                    else:
                        self.loads[bit].append((name, pin))
        if unknown:
            raise InputError(f"{len(unknown)} cells have no known output pin, such as {', '.join(unknown[:3])}")

        # A macro pin drives a net that nothing else drives
        for bit, name, pin in macro_pins:
            if bit in self.driver:
                self.loads[bit].append((name, pin))
            else:
                self.driver[bit] = (name, pin)

    def is_buffer(self, name):
        cell, pins = self.instances.get(name, ("", {}))
        return BUFFER.match(cell) is not None and set(pins) == {"A", "Y"}

    def origin(self, name):
        """Walk back through buffers and inverters to a port or another cell."""
        seen = set()
        while self.is_buffer(name) and name not in seen and len(seen) < MAX_CHAIN:
            seen.add(name)
            bits = self.instances[name][1]["A"]
            source = self.driver.get(bits[0]) if bits else None
            if source is None:
                return ("undriven", bits[0] if bits else "", "")
            if source[0] == "port":
                return ("port", source[1], "")
            name, pin = source
            if name not in self.outputs:
                return ("macro", name, pin)
        return ("cell", name, "")

    def target(self, load, pin):
        """Name the register, port or macro pin that ends a logic cone."""
        if load == "port":
            return f"{pin} (port)"
        cell = self.instances[load][0]
        if load not in self.outputs:
            return f"{strip_bits(load)} {strip_bits(pin)} (macro pins)"
        if CLOCK_GATE.match(cell):
            return f"{strip_bits(load)} (gated clock)"
        if SEQUENTIAL.match(cell):
            return f"{strip_bits(load)} (registers)"
        return None

    def cone(self, name):
        """Return the one bus that a cell's logic feeds, '*' for several, '' for none."""
        stack = [(name, False)]
        visiting = set()
        while stack:
            node, ready = stack.pop()
            if node in self.cones:
                continue
            if ready:
                found = ""
                for bit in self.outputs[node]:
                    for load, pin in self.loads.get(bit, []):
                        end = self.target(load, pin)
                        part = end if end else self.cones.get(load, "")
                        if part and found and part != found:
                            found = "*"
                        elif part and not found:
                            found = part
                self.cones[node] = found
                continue
            if node in visiting:
                continue
            visiting.add(node)
            stack.append((node, True))
            for bit in self.outputs[node]:
                for load, pin in self.loads.get(bit, []):
                    if self.target(load, pin) is None and load not in self.cones and load not in visiting:
                        stack.append((load, False))
        return self.cones[name]

    def output_port(self, name):
        """Follow a pure buffer tree forward to the output port it feeds, if any."""
        ports = set()
        work = [name]
        seen = set()
        while work:
            current = work.pop()
            if current in seen or len(seen) > MAX_CHAIN:
                return None
            seen.add(current)
            for bit in self.outputs.get(current, []):
                if bit in self.output_bits:
                    ports.add(self.output_bits[bit])
                for load, pin in self.loads.get(bit, []):
                    if load == "port":
                        ports.add(pin)
                    elif self.is_buffer(load) and pin == "A":
                        work.append(load)
                    else:
                        return None
        return ports.pop() if len(ports) == 1 else None


def bus_of(name, cell, connectivity, macros):
    """Name the bus or register group that a driver's power goes to."""
    bits = connectivity.outputs.get(name, [])
    for bit in bits:
        port = connectivity.input_bits.get(bit) or connectivity.output_bits.get(bit)
        if port:
            return f"{port} (port)"

    # Follow a buffer chain to the port or cell it serves
    if connectivity.is_buffer(name):
        kind, source, pin = connectivity.origin(name)
        if kind == "port":
            return f"{source} (port)"
        port = connectivity.output_port(name)
        if port:
            return f"{port} (port)"
        if kind == "undriven":
            return "undriven buffer chains"
        if kind == "macro":
            return f"{strip_bits(source)} {strip_bits(pin)} (macro pins), buffered"
        return bus_of(source, connectivity.instances[source][0], connectivity, macros) + ", buffered"

    if CLOCK_GATE.match(cell):
        return f"{strip_bits(name)} (gated clock)"
    if SEQUENTIAL.match(cell):
        return f"{strip_bits(name)} (registers)"
    if cell in macros:
        return f"{strip_bits(name)} (macro)"
    named = [bit for bit in bits if not UNNAMED_NET.match(base_name(bit))]
    if named:
        return f"{strip_bits(named[0])} (net)"

    # Name unnamed logic by the one bus its cone feeds
    cone = connectivity.cone(name)
    if cone == "*":
        return "unnamed logic into several buses"
    if cone:
        return f"logic into {cone}"
    return "unnamed logic into nothing"


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def format_table(header, rows, align):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[i]) if align[i] == "<" else str(cell).rjust(widths[i])
                 for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break a level's per-instance power down by group, net and bus.")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--table", required=True, help="per-instance power table of the sign-off power run")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the level")
    parser.add_argument("--macro", action="append", default=[], help="cell counted in a run of its own (repeatable)")
    parser.add_argument("--port", action="append", default=[], help="input port whose buffers are listed (repeatable)")
    parser.add_argument("--output", required=True, help="text report to write")
    args = parser.parse_args()
    macros = set(args.macro)

    try:
        rows = read_table(args.table)
        ports, instances = read_netlist(args.netlist, args.level)
        for port in args.port:
            if port not in ports or ports[port][0] != "input":
                raise InputError(f"{args.netlist}: {args.level} has no input port {port}")
        progress("tracing drivers and loads")
        connectivity = Connectivity(ports, instances, macros)
    except InputError as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(1)

    report = [f"Power of {args.level}", "", f"table   {args.table}", f"netlist {args.netlist}", ""]

    # Sum the groups
    progress("summing the groups")
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    gates = [0, 0.0, 0.0, 0.0, 0.0]
    other_names = collections.Counter()
    group = {}
    table_total = [0.0, 0.0, 0.0, 0.0]
    missing = []
    for name, cell, *power in rows:
        group[name] = group_of(name, cell, macros)
        entry = sums[group[name]]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += power[i]
            table_total[i] += power[i]
        if CLOCK_GATE.match(cell):
            gates[0] += 1
            for i in range(4):
                gates[i + 1] += power[i]
        if group[name] == "other logic":
            other_names[re.sub(r"\d+", "N", base_name(name)) if not SEQUENTIAL.match(cell) else cell] += 1
        if group[name] not in ("physical cells",) and name not in instances:
            missing.append(name)
    if missing:
        print(f"power_breakdown: ERROR {len(missing)} instances of the table are not in the netlist, "
              f"such as {', '.join(missing[:3])}", file=sys.stderr)
        sys.exit(1)
    in_table = {name for name, *_ in rows}
    absent = [name for name in instances if name not in in_table]
    if absent:
        print(f"power_breakdown: ERROR {len(absent)} netlist instances are not in the table, "
              f"such as {', '.join(absent[:3])}", file=sys.stderr)
        sys.exit(1)

    level_total = table_total[3]
    grouped_total = sum(entry[4] for entry in sums.values())
    if level_total <= 0:
        print(f"power_breakdown: ERROR the table's total is {level_total} W", file=sys.stderr)
        sys.exit(1)
    if abs(grouped_total - level_total) > SUM_TOLERANCE * level_total:
        print(f"power_breakdown: ERROR the groups add up to {milliwatts(grouped_total)} mW, "
              f"the table to {milliwatts(level_total)} mW", file=sys.stderr)
        sys.exit(1)

    def share(value):
        return f"{100 * value / level_total:.1f}"

    table = []
    for name in GROUPS:
        count, internal, switching, leakage, total = sums[name]
        if name == "macros" and not count:
            continue
        table.append((name, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(total), share(total)))
        if name == "flip-flops and clock gates":
            count, internal, switching, leakage, total = gates
            table.append(("  of which clock gates", count, milliwatts(internal), milliwatts(switching),
                          milliwatts(leakage), milliwatts(total), share(total)))
    table.append(("level", len(rows), *(milliwatts(value) for value in table_total), "100.0"))
    table.append(("  of which leakage", "", "", "", milliwatts(table_total[2]),
                  milliwatts(table_total[2]), share(table_total[2])))
    report.append("Groups (mW, share of the level in %)")
    report += format_table(("group", "cells", "internal", "switching", "leakage", "total", "share"),
                           table, "<>>>>>>")
    report.append(f"groups add up to {milliwatts(grouped_total)} mW, the table to {milliwatts(level_total)} mW")
    report.append(f"spare cells with every output open: {connectivity.open_spares}")
    report.append("other logic by name: " + ", ".join(f"{key} {count}" for key, count in other_names.most_common(8)))
    report.append("")

    # Rank the drivers by switching and internal power
    progress("ranking the driver nets")
    drivers = []
    for name, cell, internal, switching, leakage, total in rows:
        if group[name] in ("physical cells", "macros"):
            continue
        nets = ", ".join(connectivity.outputs.get(name, [])) or "(no net)"
        drivers.append((internal + switching, name, cell, internal, switching, nets))
    drivers.sort(reverse=True)
    dynamic_total = table_total[0] + table_total[1]
    table = []
    for rank, (dynamic, name, cell, internal, switching, nets) in enumerate(drivers[:TOP_NETS], 1):
        table.append((rank, nets, name, cell, group[name], milliwatts(internal), milliwatts(switching),
                      milliwatts(dynamic), bus_of(name, cell, connectivity, macros)))
    report.append(f"Top {TOP_NETS} driver nets by switching and internal power of the driver (mW)")
    report += format_table(("rank", "net", "driver", "cell", "group", "internal", "switching", "sum", "bus"),
                           table, "><<<<>>><")
    top_share = sum(driver[0] for driver in drivers[:TOP_NETS])
    report.append(f"these {TOP_NETS} carry {milliwatts(top_share)} mW, "
                  f"{100 * top_share / dynamic_total:.1f} % of the level's switching and internal power")
    report.append("")

    # Group the same power by bus
    progress("grouping the drivers by bus")
    buses = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for dynamic, name, cell, internal, switching, nets in drivers:
        entry = buses[bus_of(name, cell, connectivity, macros)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3][group[name]] += 1
    ranked = sorted(buses.items(), key=lambda item: -(item[1][1] + item[1][2]))
    table = []
    for bus, (count, internal, switching, groups) in ranked[:TOP_NETS]:
        kinds = ", ".join(f"{kind} {number}" for kind, number in groups.most_common(3))
        table.append((bus, count, milliwatts(internal), milliwatts(switching), milliwatts(internal + switching),
                      f"{100 * (internal + switching) / dynamic_total:.1f}", kinds))
    report.append(f"Top {TOP_NETS} buses by switching and internal power of their drivers (mW, share in %)")
    report += format_table(("bus", "drivers", "internal", "switching", "sum", "share", "drivers by group"),
                           table, "<>>>>><")
    report.append(f"{len(buses)} buses in all. A buffer chain goes to the port at its start or end, "
                  "else to the cell at its start (marked buffered). Unnamed logic goes to the one bus "
                  "of registers, ports or macro pins that its cone feeds.")
    holds = collections.Counter()
    for bus, (count, internal, switching, groups) in buses.items():
        if groups["hold buffers"]:
            holds[bus] = groups["hold buffers"]
    report.append("hold buffers by bus: " + ", ".join(f"{bus} {count}" for bus, count in holds.most_common(6)))
    report.append("")

    # List the buffers and first loads of each named input port
    for port in args.port:
        progress(f"following the buffer chains of {port}")
        served = {}
        for name, cell, internal, switching, leakage, total in rows:
            if connectivity.is_buffer(name) and connectivity.origin(name)[:2] == ("port", port):
                served[name] = (cell, internal, switching, leakage, total)
        chain_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *power) in served.items():
            entry = chain_groups[group[name]]
            entry[0] += 1
            for i in range(4):
                entry[i + 1] += power[i]
        first_loads = collections.Counter()
        for bit in ports[port][1]:
            work = [bit]
            while work:
                net = work.pop()
                for load, pin in connectivity.loads.get(net, []):
                    if load in served:
                        work.extend(connectivity.outputs[load])
                    elif load == "port":
                        first_loads[f"{pin} (port)"] += 1
                    else:
                        first_loads[bus_of(load, instances[load][0], connectivity, macros)] += 1
        table = []
        total = [0, 0.0, 0.0, 0.0, 0.0]
        for name in GROUPS:
            if name in chain_groups:
                count, *power = chain_groups[name]
                table.append((name, count, *(milliwatts(value) for value in power), share(power[3])))
                total = [total[0] + count] + [total[i + 1] + power[i] for i in range(4)]
        table.append(("all buffers on the port", total[0], *(milliwatts(value) for value in total[1:]),
                      share(total[4])))
        report.append(f"Buffers on {port} ({len(ports[port][1])} bits), by group (mW, share of the level in %)")
        report += format_table(("group", "cells", "internal", "switching", "leakage", "total", "share"),
                               table, "<>>>>>>")
        report.append(f"first loads after the buffers: "
                      + ", ".join(f"{bus} {count}" for bus, count in first_loads.most_common(6)))
        report.append("")

    report.append("Switching is charged to the driver of a net and comes from the power run's activity "
                  "without cell delays, so glitches are not in it.")
    if macros:
        report.append(f"Macros ({', '.join(sorted(macros))}) are counted in their own runs, "
                      "and the table gives them no power here.")

    # Write the report
    text = "\n".join(report) + "\n"
    print(text, end="")
    try:
        with open(args.output, "w", encoding="utf-8") as output:
            output.write(text)
    except OSError as error:
        print(f"power_breakdown: ERROR cannot write {args.output}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
