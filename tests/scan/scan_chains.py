#!/usr/bin/env python3
# Scan chain trace

import argparse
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
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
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


def read_expression(tokens, position):
    """Return (net or None for a constant, next position) for one operand."""
    token = tokens[position]
    if token == "{":
        raise NetlistError("concatenation in a connection is not supported")
    if re.match(r"^\d", token):
        return None, position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise NetlistError("part select in a connection is not supported: " + name)
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse_module(text, top):
    statements = split_statements(tokens_of(text))
    inside = False
    ports = {}
    instances = []
    assigns = []
    found = False
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            inside = name_of(statement[1]) == top
            found = found or inside
            continue
        if keyword == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if keyword in DECLARATIONS:
            if keyword in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    width = abs(high - low) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        ports[name_of(name)] = (keyword, width)
            continue
        if keyword == "assign":
            left, position = read_expression(statement, 1)
            if statement[position] != "=":
                raise NetlistError("unparsed assign: " + " ".join(statement))
            right, position = read_expression(statement, position + 1)
            if position != len(statement):
                raise NetlistError("unparsed assign: " + " ".join(statement))
            assigns.append((left, right))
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
                    pins[pin] = None
                else:
                    pins[pin], position = read_expression(statement, position)
                if statement[position] != ")":
                    raise NetlistError(f"instance {instance}: unparsed pin {pin}")
                position += 1
            if position != len(statement) - 1:
                raise NetlistError(f"instance {instance}: text after its connections")
            instances.append((master, instance, pins))
            continue
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    if not found:
        raise NetlistError(f"module {top} not found")
    return ports, instances, assigns


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            names = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(2), flags=re.M)
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


def trace(chain, drivers, instances_by_name):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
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
            break
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver ({len(flops)} flip-flops traced)")
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, instance, pin = driver
        pins = instances_by_name[instance][1]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(master) and pin == "Y":
            net = pins.get("A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {chain} passes through {master} {instance} pin {pin}")
    flops.reverse()
    return flops, inversions % 2 == 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)

    try:
        print(f"scan: reading {arguments.netlist}")
        ports, instances, assigns = parse_module(Path(arguments.netlist).read_text(), arguments.top)
        outputs = cell_outputs(arguments.cells)
        print(f"scan: {len(instances)} instances, {len(assigns)} assigns in {arguments.top}")

        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise NetlistError(f"port {name} is missing")
        for name in ("scan_in", "scan_out"):
            if ports[name][1] != arguments.chains:
                raise NetlistError(f"port {name} has {ports[name][1]} bits, expected {arguments.chains}")

        drivers = {}
        instances_by_name = {}
        for master, instance, pins in instances:
            if master not in outputs:
                raise NetlistError(f"no model for {master} ({instance})")
            instances_by_name[instance] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master] and net is not None:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (master, instance, pin)
        for left, right in assigns:
            if left in drivers:
                raise NetlistError(f"net {left} has two drivers")
            drivers[left] = ("assign", right)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"scan: FAIL {error}")
        return 1

    failures = 0
    lengths = []
    inverts = []
    on_chains = set()
    for chain in range(arguments.chains):
        try:
            flops, inverted = trace(chain, drivers, instances_by_name)
        except NetlistError as error:
            print(f"scan: FAIL {error}")
            failures += 1
            continue
        if not flops:
            print(f"scan: FAIL chain {chain} holds no scan flip-flop")
            failures += 1
            continue
        on_chains.update(flops)
        lengths.append(len(flops))
        inverts.append(1 if inverted else 0)
        print(f"scan: chain {chain}: {len(flops)} flip-flops, {'inverting' if inverted else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")

    scan_flops = {name for master, name, _ in instances if SCAN_FLOP.match(master)}
    other_flops = [name for master, name, _ in instances
                   if OTHER_FLOP.match(master) and not SCAN_FLOP.match(master)]
    off_chains = sorted(scan_flops - on_chains)
    print(f"scan: {len(scan_flops)} scan flip-flops, {len(on_chains)} on chains, "
          f"{len(other_flops)} other flip-flops and latches")
    if failures == 0 and off_chains:
        print(f"scan: FAIL {len(off_chains)} scan flip-flops are on no chain, first {off_chains[0]}")
        failures += 1

    if failures:
        print(f"scan: {failures} chain faults")
        return 1

    output.write_text(
        f"localparam int CHAIN_COUNT = {arguments.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n"
    )
    print(f"scan: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
