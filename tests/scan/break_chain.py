#!/usr/bin/env python3
# Broken scan chain for the flush's bad-input test

import argparse
import re
import sys
from pathlib import Path

import scan_chains

SCAN_FLOP = re.compile(r"\bSDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
FAULTS = {
    "link": "tie one scan input low",
    "enable": "tie one scan enable low",
    "macro-link": "tie one scan input low inside the macro instance --instance",
    "clock": "swap the clock pins of a flop on each of the two --clocks",
    "first-stage": "move a synchronizer's first stage to the end of its chain",
}


class FaultError(Exception):
    pass


def tie_middle_flop(text, pin):
    """Tie one pin of the scan flop in the middle of the text low."""
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise FaultError("no SDFH flip-flop in the netlist")

    # take a flop from the middle of the file, away from the chain ends
    flop = flops[len(flops) // 2]
    connections, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}(1'b0)", flop.group(2))
    if count != 1:
        raise FaultError(f"{flop.group(1)} has no single {pin} connection")
    return text[:flop.start(2)] + connections + text[flop.end(2):], flop.group(1).lstrip("\\")


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def instance_match(text, instance):
    name = re.escape(reference(instance).rstrip())
    match = re.search(r"^(\s*)(\S+)(\s+)" + name + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        raise FaultError(f"instance {instance} not found")
    return match


def reconnect(text, edits):
    """Apply {instance: {pin: net}} to the instances' connections."""
    for instance, pins in edits.items():
        match = instance_match(text, instance)
        connections = match.group(4)
        for pin, net in pins.items():
            connections, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}({reference(net)})", connections)
            if count != 1:
                raise FaultError(f"{instance} has no single {pin} connection")
        text = text[:match.start(4)] + connections + text[match.end(4):]
    return text


def macro_link(netlists, instance):
    """Give one instance a copy of its macro with a chain cut inside."""
    top_text = Path(netlists[0]).read_text()
    match = instance_match(top_text, instance)
    master = match.group(2)
    macro_text = "\n".join(Path(path).read_text() for path in netlists[1:])
    module = re.search(r"^module\s+%s\b.*?^endmodule\b" % re.escape(master), macro_text, re.M | re.S)
    if not module:
        raise FaultError(f"module {master} not found in the macro netlists")
    broken_name = f"{master}_broken"
    broken, flop = tie_middle_flop(module.group(0), "SI")
    broken = re.sub(r"^module\s+%s\b" % re.escape(master), f"module {broken_name}", broken, flags=re.M)
    top_text = top_text[:match.start(2)] + broken_name + top_text[match.end(2):]
    return top_text + "\n" + broken + "\n", f"SI of {flop} tied low in {instance}, now a {broken_name}"


def read_blocks(netlists, top, cells):
    modules = {}
    for path in netlists:
        for name, module in scan_chains.parse_modules(Path(path).read_text()).items():
            modules.setdefault(name, module)
    if top not in modules:
        raise FaultError(f"module {top} not found")
    outputs = scan_chains.cell_outputs(cells)
    macros = {}
    for master, _, _ in modules[top].instances:
        if master in modules and master not in macros:
            macros[master] = scan_chains.Block(modules[master], outputs, {}, True)
            macros[master].trace_all(modules[master].ports["scan_in"][1])
    block = scan_chains.Block(modules[top], outputs, macros, True)
    block.trace_all(modules[top].ports["scan_in"][1])
    return block


def swap_clocks(netlists, top, cells, clocks):
    """Swap the clock pins of the middle top flop of each of two clocks."""
    block = read_blocks(netlists, top, cells)
    flops = {clock: [] for clock in clocks}
    for master, instance, _ in block.module.instances:
        if scan_chains.SCAN_FLOP.match(master):
            port, inverted = block.clock_of(block.instances[instance][1].get("CLK"), instance)
            if port in flops and not inverted:
                flops[port].append(instance)
    chosen = []
    for clock in clocks:
        if not flops[clock]:
            raise FaultError(f"no scan flop on {clock}")
        chosen.append(flops[clock][len(flops[clock]) // 2])
    first, second = chosen
    edits = {
        first: {"CLK": block.instances[second][1]["CLK"]},
        second: {"CLK": block.instances[first][1]["CLK"]},
    }
    text = reconnect(Path(netlists[0]).read_text(), edits)
    return text, f"clocks of {first} ({clocks[0]}) and {second} ({clocks[1]}) swapped"


def move_first_stage(netlists, top, cells, pattern):
    """Take a first stage out of its place in a chain and put it at the chain's end."""
    block = read_blocks(netlists, top, cells)
    for chain, traced in sorted(block.chains.items()):
        for position, flop in enumerate(traced.flops[:-1]):
            if "/" not in flop and re.search(pattern, flop):
                break
        else:
            continue
        following = traced.flops[position + 1]
        _, port_driver, pin = block.drivers[f"scan_out[{chain}]"]
        if pin != "Y" or "/" in following:
            raise FaultError(f"chain {chain} cannot be rewired around {flop}")
        pins = block.instances
        edits = {
            following: {"SI": pins[flop][1]["SI"]},
            flop: {"SI": pins[port_driver][1]["A"]},
            port_driver: {"A": pins[flop][1]["QN"]},
        }
        text = reconnect(Path(netlists[0]).read_text(), edits)
        return text, f"{flop} moved to the end of chain {chain}"
    raise FaultError(f"no flop matching {pattern} inside a chain")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one chain broken")
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="the netlist to break, then the netlists of the macros it places")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=list(FAULTS), required=True,
                        help=", ".join(f"{name} to {text}" for name, text in FAULTS.items()))
    parser.add_argument("--top", help="top module, for the faults that trace the chains")
    parser.add_argument("--cells", nargs="+", help="cell model files, for the faults that trace the chains")
    parser.add_argument("--instance", help="macro instance for macro-link")
    parser.add_argument("--clocks", nargs=2, default=["clk", "ring_clk"], help="clock ports for clock")
    parser.add_argument("--first-stage", default="first_stage", help="name pattern for first-stage")
    arguments = parser.parse_args()

    try:
        if arguments.fault in ("link", "enable"):
            pin = "SI" if arguments.fault == "link" else "SE"
            text, flop = tie_middle_flop(Path(arguments.netlist[0]).read_text(), pin)
            change = f"{pin} of {flop} tied low"
        elif arguments.fault == "macro-link":
            if not arguments.instance or len(arguments.netlist) < 2:
                raise FaultError("macro-link needs --instance and the macro's netlist")
            text, change = macro_link(arguments.netlist, arguments.instance)
        else:
            if not arguments.top or not arguments.cells:
                raise FaultError(f"{arguments.fault} needs --top and --cells")
            if arguments.fault == "clock":
                text, change = swap_clocks(arguments.netlist, arguments.top, arguments.cells, arguments.clocks)
            else:
                text, change = move_first_stage(arguments.netlist, arguments.top, arguments.cells,
                                                arguments.first_stage)
    except (OSError, FaultError, scan_chains.NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"break_chain: FAIL {error}")
        return 1

    Path(arguments.output).write_text(text)
    print(f"break_chain: {change} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
