#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},.;=:#]"
    r"|\S"
)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError("unterminated statement: " + " ".join(statement[:8]))
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:8]))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_expression(tokens, position, ranges):
    """Return (bits, next position) for one operand, most significant bit first.

    A bit is a net name, or None for a constant bit.
    """
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = read_expression(tokens, position, ranges)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise NetlistError("unparsed concatenation at " + tokens[position])
    constant = re.match(r"^(\d*)'", token)
    if constant:
        return [None] * int(constant.group(1) or 32), position + 1
    if re.match(r"^\d", token):
        return [None], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == "]":
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        if tokens[position + 2] == ":" and tokens[position + 4] == "]":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            return [f"{name}[{index}]" for index in bit_range(high, low)], position + 5
        raise NetlistError("unparsed select of " + name)
    if name in ranges:
        return [f"{name}[{index}]" for index in bit_range(*ranges[name])], position
    return [name], position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            return [f"{port}[{index}]" for index in bit_range(*self.ranges[port])]
        return [port]


def parse_modules(text):
    modules = {}
    module = None
    for statement in split_statements(tokens_of(text)):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
            continue
        if keyword == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if keyword in DECLARATIONS:
            names = statement[1:]
            declared = None
            if names and names[0] == "[":
                declared = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if declared:
                    module.ranges[name_of(name)] = declared
                if keyword in ("input", "output", "inout"):
                    width = abs(declared[0] - declared[1]) + 1 if declared else 1
                    module.ports[name_of(name)] = (keyword, width)
            continue
        if keyword == "assign":
            left, position = read_expression(statement, 1, module.ranges)
            if statement[position] != "=":
                raise NetlistError("unparsed assign: " + " ".join(statement))
            right, position = read_expression(statement, position + 1, module.ranges)
            if position != len(statement) or len(left) != len(right):
                raise NetlistError("unparsed assign: " + " ".join(statement))
            module.assigns.extend(zip(left, right))
            continue
        if len(statement) >= 3 and statement[2] == "(":
            master, instance = name_of(statement[0]), name_of(statement[1])
            pins = {}
            position = 3
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise NetlistError(f"instance {instance}: connection by order is not supported")
                pin = name_of(statement[position + 1])
                if statement[position + 2] != "(":
                    raise NetlistError(f"instance {instance}: unparsed pin {pin}")
                position += 3
                if statement[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = read_expression(statement, position, module.ranges)
                if statement[position] != ")":
                    raise NetlistError(f"instance {instance}: unparsed pin {pin}")
                position += 1
            if position != len(statement) - 1:
                raise NetlistError(f"instance {instance}: text after its connections")
            module.instances.append((master, instance, pins))
            continue
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    return modules


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            names = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(2), flags=re.M)
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


class Chain:
    """A traced chain: its flops from scan input to scan output and the clocks at the block's ports.

    path lists every element from scan input to scan output, macros' insides included, as
    (kind, name, master) with kind port, pin (of a macro), buffer, inverter or flop. steps lists
    this block's own elements as (input terminal, output terminal), each (instance or PIN, pin).
    """

    def __init__(self, flops, inverts, clocks, parts, path=(), steps=()):
        self.flops = flops
        self.inverts = inverts
        self.clocks = clocks
        self.parts = parts
        self.path = list(path)
        self.steps = list(steps)


class Block:
    """One module, its nets' drivers and the chains of the macros placed in it."""

    def __init__(self, module, outputs, macros, clocked):
        self.module = module
        self.macros = macros
        self.clocked = clocked
        self.instances = {}
        self.drivers = {}
        for master, instance, pins in module.instances:
            if master in macros:
                bits = {}
                for pin, nets in pins.items():
                    names = macros[master].module.port_bits(pin)
                    if nets and len(nets) != len(names):
                        raise NetlistError(f"instance {instance}: pin {pin} has {len(nets)} bits, "
                                           f"{master} has {len(names)}")
                    bits.update(zip(names, nets))
                driven = {bit for port, (direction, _) in macros[master].module.ports.items()
                          if direction == "output" for bit in macros[master].module.port_bits(port)}
            elif master in outputs:
                bits = {}
                for pin, nets in pins.items():
                    if len(nets) > 1:
                        raise NetlistError(f"instance {instance}: pin {pin} has {len(nets)} bits")
                    bits[pin] = nets[0] if nets else None
                driven = outputs[master]
            else:
                raise NetlistError(f"no model for {master} ({instance})")
            self.instances[instance] = (master, bits)
            for pin, net in bits.items():
                if pin in driven and net is not None:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (master, instance, pin)
        for left, right in module.assigns:
            if left in self.drivers:
                raise NetlistError(f"net {left} has two drivers")
            self.drivers[left] = ("assign", right)
        self.chains = {}

    def clock_of(self, net, owner):
        """Return (port, inverted) for the clock port that net comes from."""
        inverted = False
        seen = set()
        while net not in self.module.ports:
            if net is None or net in seen:
                raise NetlistError(f"clock of {owner} has no port")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"clock of {owner}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, instance, pin = driver
            pins = self.instances[instance][1]
            if BUFFER.match(master) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(master) and pin == "Y":
                inverted = not inverted
                net = pins.get("A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                raise NetlistError(f"clock of {owner} passes through {master} {instance} pin {pin}")
        return net, inverted

    def trace(self, chain):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        clocks = set()
        parts = []
        path = [("port", net, None)]
        steps = [(("PIN", net), None)]
        seen = set()
        while True:
            if net is None:
                raise NetlistError(f"chain {chain} is tied to a constant after {len(flops)} flip-flops")
            if net in seen:
                raise NetlistError(f"chain {chain} loops at net {net}")
            seen.add(net)
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                if int(start.group(1)) != chain:
                    raise NetlistError(f"chain {chain} starts at {net}")
                path.append(("port", net, None))
                steps.append((None, ("PIN", net)))
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"chain {chain}: net {net} has no driver ({len(flops)} flip-flops traced)")
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, instance, pin = driver
            pins = self.instances[instance][1]
            inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if master in self.macros and inner:
                part = self.macros[master].chain(int(inner.group(1)))
                if part is None:
                    raise NetlistError(f"chain {chain} passes through {instance}, whose {master} "
                                       f"chain {inner.group(1)} is broken")
                flops.extend(f"{instance}/{name}" for name in reversed(part.flops))
                inversions += part.inverts
                for port, inverted in part.clocks:
                    port_clock, port_inverted = self.clock_of(pins.get(port), f"{instance} pin {port}")
                    clocks.add((port_clock, inverted != port_inverted))
                parts.append((instance, int(inner.group(1))))
                inner_in = f"scan_in[{inner.group(1)}]"
                path.append(("pin", f"{instance}/{pin}", master))
                path.extend((kind, f"{instance}/{name}", cell) for kind, name, cell in reversed(part.path[1:-1]))
                path.append(("pin", f"{instance}/{inner_in}", master))
                steps.append(((instance, inner_in), (instance, pin)))
                net = pins.get(inner_in)
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops.append(instance)
                if self.clocked:
                    clocks.add(self.clock_of(pins.get("CLK"), instance))
                inversions += 1
                path.append(("flop", instance, master))
                steps.append(((instance, "SI"), (instance, "QN")))
                net = pins.get("SI")
            elif BUFFER.match(master) and pin == "Y":
                path.append(("buffer", instance, master))
                steps.append(((instance, "A"), (instance, "Y")))
                net = pins.get("A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                path.append(("inverter", instance, master))
                steps.append(((instance, "A"), (instance, "Y")))
                net = pins.get("A")
            else:
                raise NetlistError(f"chain {chain} passes through {master} {instance} pin {pin}")
        flops.reverse()
        parts.reverse()
        path.reverse()
        steps.reverse()
        return Chain(flops, inversions % 2 == 1, clocks, parts, path, steps)

    def chain(self, index):
        """The chain, traced once, or None where it is broken."""
        return self.chains.get(index)

    def trace_all(self, chain_count):
        """Trace every chain, and return the faults of the broken ones by chain."""
        errors = {}
        for chain in range(chain_count):
            try:
                traced = self.trace(chain)
                if not traced.flops:
                    raise NetlistError(f"chain {chain} holds no scan flip-flop")
                self.chains[chain] = traced
            except NetlistError as error:
                errors[chain] = error
        return errors

    def check(self, label, chain_count):
        """Trace every chain, report each, and return the number of faults."""
        errors = self.trace_all(chain_count)
        on_chains = set()
        for chain in range(chain_count):
            if chain in errors:
                print(f"scan: FAIL {label}{errors[chain]}")
                continue
            on_chains.update(self.chains[chain].flops)
            print(f"scan: {label}chain {chain}: {describe(self.chains[chain])}")
        failures = len(errors)

        instances = self.module.instances
        scan_flops = {name for master, name, _ in instances if SCAN_FLOP.match(master)}
        other_flops = [name for master, name, _ in instances
                       if OTHER_FLOP.match(master) and not SCAN_FLOP.match(master)]
        off_chains = sorted(scan_flops - on_chains)
        print(f"scan: {label}{len(scan_flops)} scan flip-flops, {len(scan_flops & on_chains)} on chains, "
              f"{len(other_flops)} other flip-flops and latches")
        if failures == 0 and off_chains:
            print(f"scan: FAIL {label}{len(off_chains)} scan flip-flops are on no chain, first {off_chains[0]}")
            failures += 1
        return failures


def describe(chain):
    text = f"{len(chain.flops)} flip-flops, {'inverting' if chain.inverts else 'not inverting'}, "
    if chain.clocks:
        text += "clock " + ", ".join(clock_name(clock) for clock in sorted(chain.clocks)) + ", "
    if chain.parts:
        instance = chain.parts[0][0]
        if all(part[0] == instance for part in chain.parts):
            text += f"through {instance} chains {', '.join(str(part[1]) for part in chain.parts)}, "
        else:
            text += f"through {len(chain.parts)} macro chains, "
    return text + f"{chain.flops[0]} to {chain.flops[-1]}"


def clock_name(clock):
    port, inverted = clock
    return f"{port} inverted" if inverted else port


def cell_inversions(path):
    """Return, for each flop of a chain's path, whether its data is inverted from the flop before it.

    The first flop is compared with the scan input. Every scan flop drives the chain from QN, and
    the last entry is the inversion from the last flop to the scan output.
    """
    marks = []
    inverted = False
    for kind, _, _ in path:
        if kind == "inverter":
            inverted = not inverted
        elif kind == "flop":
            marks.append(inverted)
            inverted = True
    marks.append(inverted)
    return marks


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_set(text):
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


def check_rules(block, chain_count, arguments):
    """Apply the clock, synchronizer and macro order rules to the traced chains."""
    failures = 0
    expected = {}
    for entry in arguments.clocks or []:
        port, _, chains = entry.partition(":")
        for chain in chain_set(chains):
            expected[chain] = port
    macro_instances = sorted((name for master, name, _ in block.module.instances if master in block.macros),
                             key=natural_key)
    for chain, traced in sorted(block.chains.items()):
        if arguments.clocks:
            names = ", ".join(clock_name(clock) for clock in sorted(traced.clocks))
            if len(traced.clocks) != 1:
                print(f"scan: FAIL chain {chain} mixes clocks: {names}")
                failures += 1
            elif traced.clocks != {(expected.get(chain), False)}:
                print(f"scan: FAIL chain {chain} is clocked by {names}, expected {expected.get(chain)}")
                failures += 1
        if arguments.first_stage and re.search(arguments.first_stage, traced.flops[-1]):
            print(f"scan: FAIL chain {chain} ends on the synchronizer first stage {traced.flops[-1]}")
            failures += 1
        if arguments.macro_order and chain < len(macro_instances):
            instance = macro_instances[chain]
            master = block.instances[instance][0]
            wanted = [(instance, index) for index in range(block.macros[master].module.ports["scan_in"][1])]
            top_flops = [name for name in traced.flops if "/" not in name]
            if traced.parts != wanted or top_flops:
                print(f"scan: FAIL chain {chain} must run through the chains of {instance} alone, in order; "
                      f"it holds {len(traced.parts)} macro chains and {len(top_flops)} other flip-flops")
                failures += 1
    return failures


def write_header(path, chains):
    path.write_text(
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(len(c.flops)) for c in chains)}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(str(int(c.inverts)) for c in chains)}}};\n"
    )


def write_order(path, top, chains):
    """Write the traced order of every chain, with a ! before each flop whose data is inverted."""
    entries = []
    for index, chain in enumerate(chains):
        marks = cell_inversions(chain.path)
        clocks = sorted(clock_name(clock) for clock in chain.clocks)
        entries.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "clock": clocks[0] if len(clocks) == 1 else None,
            "length": len(chain.flops),
            "inverts": chain.inverts,
            "cells": [("!" if mark else "") + flop for flop, mark in zip(chain.flops, marks)],
        })
    path.write_text(json.dumps({"design": top, "chains": entries}, indent=1) + "\n")


def read_design(netlists, top_name, cell_files, chain_count, clocked):
    """Read the netlists, check the scan ports and trace the chains of the macros placed in the top.

    Return the top's Block, not yet traced, and the number of faults in the macros' chains.
    """
    modules = {}
    for netlist in netlists:
        print(f"scan: reading {netlist}")
        for name, module in parse_modules(Path(netlist).read_text()).items():
            modules.setdefault(name, module)
    if top_name not in modules:
        raise NetlistError(f"module {top_name} not found")
    top = modules[top_name]
    outputs = cell_outputs(cell_files)
    print(f"scan: {len(top.instances)} instances, {len(top.assigns)} assigns in {top_name}")

    placed = sorted({master for master, _, _ in top.instances if master in modules})
    for module in [top] + [modules[name] for name in placed]:
        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in module.ports:
                raise NetlistError(f"{module.name}: port {name} is missing")
        if module.ports["scan_in"][1] != module.ports["scan_out"][1]:
            raise NetlistError(f"{module.name}: scan_in and scan_out differ in width")
    for name in ("scan_in", "scan_out"):
        if top.ports[name][1] != chain_count:
            raise NetlistError(f"port {name} has {top.ports[name][1]} bits, expected {chain_count}")

    # trace the macros first, each in its own netlist
    macros = {}
    failures = 0
    for name in placed:
        macros[name] = Block(modules[name], outputs, {}, clocked)
        print(f"scan: {name}: {len(modules[name].instances)} instances, "
              f"{sum(1 for master, _, _ in top.instances if master == name)} placed in {top_name}")
        failures += macros[name].check(f"{name} ", modules[name].ports["scan_in"][1])
    return Block(top, outputs, macros, clocked), failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="the top's netlist first, then the netlists of the macros it places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    parser.add_argument("--order", help="JSON file to write with every chain's flops in order")
    parser.add_argument("--clocks", nargs="+", metavar="PORT:CHAINS",
                        help="the clock port of each chain, such as clk:0-18 ring_clk:19. A chain on "
                             "another clock, on an inverted clock or on two clocks fails")
    parser.add_argument("--first-stage", metavar="PATTERN",
                        help="name pattern of a synchronizer's first stage, which must not end a chain")
    parser.add_argument("--macro-order", action="store_true",
                        help="chain c, below the number of macros, runs through every chain of the c-th "
                             "macro in name order, in turn, and through nothing else")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    order = Path(arguments.order) if arguments.order else None
    if order:
        order.unlink(missing_ok=True)

    try:
        block, failures = read_design(arguments.netlist, arguments.top, arguments.cells, arguments.chains,
                                      bool(arguments.clocks))
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"scan: FAIL {error}")
        return 1

    failures += block.check("", arguments.chains)
    failures += check_rules(block, arguments.chains, arguments)
    if failures:
        print(f"scan: {failures} chain faults")
        return 1

    chains = [block.chains[chain] for chain in range(arguments.chains)]
    if order:
        write_order(order, arguments.top, chains)
        print(f"scan: wrote {order}")
    write_header(output, chains)
    print(f"scan: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
