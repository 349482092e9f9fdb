#!/usr/bin/env python3
# Scan chain description in STIL

import argparse
import re
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
import scan_chains  # noqa: E402

SCRIPT = "scripts/scan_description.py"
STATUSES = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class RoutedDesign:
    """Components, pins and net connections of one DEF."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.components = {}
        self.pins = set()
        self.nets = {}
        section = None
        net = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    status = next((word for word in words[3:] if word in STATUSES or word == "UNPLACED"), None)
                    self.components[unescape(words[1])] = (words[2], status)
                elif section == "PINS" and words[0] == "-":
                    self.pins.add(unescape(words[1]))
                elif section == "NETS":
                    net = self.read_net_line(words, net)
        if self.name is None or not self.components or not self.nets:
            raise DefError(f"{path}: no DESIGN, COMPONENTS or NETS section")

    def read_net_line(self, words, net):
        """Take the connections from a net's first lines; return the net still collecting, or None."""
        if words[0] == "-":
            net = unescape(words[1])
            words = words[2:]
        elif net is None:
            return None
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                if position + 3 >= len(words) or words[position + 3] != ")":
                    raise DefError(f"{self.path}: unparsed connection of net {net}")
                self.nets[(unescape(words[position + 1]), unescape(words[position + 2]))] = net
                position += 4
            elif word.startswith("+") or word == ";":
                return None
            else:
                raise DefError(f"{self.path}: unparsed text {word} in net {net}")
        return net

    def check_chain(self, block, chain, steps):
        """Check that every element of the chain is placed and that the routed nets join them in turn."""
        for inputs, outputs in steps:
            for terminal in (inputs, outputs):
                if terminal is None or terminal[0] == "PIN":
                    continue
                master = block.instances[terminal[0]][0]
                component = self.components.get(terminal[0])
                if component is None:
                    raise DefError(f"chain {chain}: {terminal[0]} is not a component of {self.path}")
                if component[0] != master:
                    raise DefError(f"chain {chain}: {terminal[0]} is a {component[0]} in {self.path}, "
                                   f"a {master} in the netlist")
                if component[1] not in STATUSES:
                    raise DefError(f"chain {chain}: {terminal[0]} is not placed in {self.path}")
        for (_, source), (sink, _) in zip(steps, steps[1:]):
            for terminal in (source, sink):
                if terminal[0] == "PIN" and terminal[1] not in self.pins:
                    raise DefError(f"chain {chain}: port {terminal[1]} is not a pin of {self.path}")
            routed = self.nets.get(source), self.nets.get(sink)
            if routed[0] is None or routed[0] != routed[1]:
                raise DefError(f"chain {chain}: {' '.join(source)} and {' '.join(sink)} are not on one net "
                               f"of {self.path} ({routed[0]}, {routed[1]})")


def links_of(path):
    """Split a chain's path into the elements before, between and after its flops."""
    links = [[]]
    for kind, name, master in path:
        if kind == "flop":
            links.append([])
        elif kind != "port":
            links[-1].append((kind, name, master))
    return links


def element_text(kind, name, master):
    if kind == "pin":
        return f"{master} pin {name}"
    return f"{kind} {master} {name}"


def quoted(name):
    if '"' in name:
        raise scan_chains.NetlistError(f"name {name} holds a quote")
    return f'"{name}"'


def chain_comments(index, chain, top):
    """Comment lines on a chain's tiles and on the elements between its cells."""
    lines = []
    if chain.parts:
        tiles = []
        for instance, inner in chain.parts:
            if not tiles or tiles[-1][0] != instance:
                tiles.append((instance, []))
            tiles[-1][1].append(str(inner))
        route = "; ".join(f"{instance} chains {', '.join(inners)}" for instance, inners in tiles)
        lines.append(f"Through {route}.")
        own = [flop for flop in chain.flops if "/" not in flop]
        if own:
            lines.append(f"{len(own)} flops of {top} itself lie on the chain, first {own[0]}.")
        else:
            lines.append(f"No flop of {top} itself, and so no retiming flop, lies between the tile chains.")

    # count the elements, and list each link that holds any
    links = links_of(chain.path)
    counts = {"buffer": 0, "inverter": 0, "pin": 0}
    listed = []
    for position, elements in enumerate(links):
        for kind, _, _ in elements:
            counts[kind] += 1
        if not elements:
            continue

        # leave out the links inside one tile, which the tile's own description lists
        if chain.parts and all(kind != "pin" and "/" in name for kind, name, _ in elements):
            continue
        start = f"scan_in[{index}]" if position == 0 else f"cell {position}"
        end = f"scan_out[{index}]" if position == len(chain.flops) else f"cell {position + 1}"
        listed.append(f"  {start} to {end}:")
        listed += [f"    {element_text(*element)}" for element in elements]
    if chain.parts:
        lines.append(f"Between the cells lie {counts['buffer']} buffers, {counts['inverter']} inverters and "
                     f"{counts['pin']} tile pins, and no lock-up latch.")
        lines.append("The links inside one tile are left out here, as the tile's description lists them.")
    else:
        lines.append(f"Between the cells lie {counts['buffer']} buffers and {counts['inverter']} inverters, "
                     f"and no lock-up latch.")
    if listed:
        lines.append("Elements between the cells, numbered from 1 at the scan input:")
    return lines + listed


def write_stil(output, top, chains, clocks, sources):
    text = [f"// Generated by {SCRIPT} from the routed {top}: {', '.join(sources)}.",
            "// Do not edit, run the script again.",
            "STIL 1.0;",
            "",
            "Header {",
            f"  Title \"{top} scan chains\";",
            "}",
            "",
            "Signals {"]
    for clock in sorted(set(clocks.values())):
        text.append(f"  {quoted(clock)} In;")
    text.append('  "scan_en" In;')
    text += [f"  {quoted(f'scan_in[{index}]')} In;" for index in range(len(chains))]
    text += [f"  {quoted(f'scan_out[{index}]')} Out;" for index in range(len(chains))]
    text += ["}",
             "",
             "// Cells are instance paths, with / between the levels of hierarchy. A ! before a cell",
             "// marks data inverted from the cell before it, or from ScanIn for the first cell.",
             "// The scan flops (SDFHx*) drive the chain from QN alone, so a cell carries one unless",
             "// an odd number of inverters lies before it. The chains shift with scan_en at 1.",
             "ScanStructures {"]
    for index, chain in enumerate(chains):
        marks = scan_chains.cell_inversions(chain.path)
        if len(chain.flops) != len(marks) - 1 or (sum(marks) % 2 == 1) != chain.inverts:
            raise scan_chains.NetlistError(f"chain {index}: the inversions along its path do not add up")
        text.append("")
        text += [f"  // {line}" for line in chain_comments(index, chain, top)]
        text += [f"  ScanChain \"chain{index}\" {{",
                 f"    ScanLength {len(chain.flops)};",
                 f"    ScanIn {quoted(f'scan_in[{index}]')};",
                 f"    ScanOut {quoted(f'scan_out[{index}]')};",
                 f"    ScanMasterClock {quoted(clocks[index])};",
                 f"    ScanInversion {int(chain.inverts)};",
                 "    ScanCells"]
        text += [f"      {'!' if mark else ''}{quoted(flop)}" for flop, mark in zip(chain.flops, marks)]
        text += ["    ;", "  }"]
    text += ["}", ""]
    part = output.with_name(output.name + ".part")
    part.write_text("\n".join(text))
    part.replace(output)


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of a routed level in STIL")
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="the level's routed netlist first, then those of the macros it places")
    parser.add_argument("--def", dest="defs", required=True, nargs="+",
                        help="the routed DEF of the level and of each macro it places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", required=True, nargs="+", metavar="PORT:CHAINS",
                        help="the shift clock of each chain, such as clk:0-18 ring_clk:19")
    parser.add_argument("--cells", required=True, nargs="+", help="cell model files")
    parser.add_argument("--output", required=True, help="STIL file to write")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    clocks = {}
    for entry in arguments.clocks:
        port, _, chains = entry.partition(":")
        for chain in scan_chains.chain_set(chains):
            clocks[chain] = port

    try:
        if sorted(clocks) != list(range(arguments.chains)):
            raise scan_chains.NetlistError("--clocks must name one clock for every chain")

        # trace the chains in the netlists
        block, failures = scan_chains.read_design(arguments.netlist, arguments.top, arguments.cells,
                                                  arguments.chains, True)
        failures += block.check("", arguments.chains)
        rules = SimpleNamespace(clocks=arguments.clocks, first_stage=None, macro_order=False)
        failures += scan_chains.check_rules(block, arguments.chains, rules)
        if failures:
            print(f"scan_description: FAIL, {failures} chain faults in the netlists")
            return 1

        # check every level's chains against its routed DEF
        designs = {}
        for path in arguments.defs:
            print(f"scan_description: reading {path}")
            design = RoutedDesign(path)
            designs[design.name] = design
        levels = [(arguments.top, block)] + sorted(block.macros.items())
        for name, level in levels:
            if name not in designs:
                raise DefError(f"no DEF of {name} among {', '.join(arguments.defs)}")
            steps = 0
            for index, chain in sorted(level.chains.items()):
                designs[name].check_chain(level, index, chain.steps)
                steps += len(chain.steps) - 1
            print(f"scan_description: {name}: {len(level.chains)} chains, {steps} links found on the nets "
                  f"of {designs[name].path}")

        chains = [block.chains[index] for index in range(arguments.chains)]
        sources = arguments.netlist[:1] + [designs[arguments.top].path]
        for name, _ in levels[1:]:
            sources += [path for path in arguments.netlist[1:] if Path(path).stem == name]
            sources.append(designs[name].path)
        write_stil(output, arguments.top, chains, clocks, sources)
    except (OSError, scan_chains.NetlistError, DefError, IndexError, ValueError) as error:
        print(f"scan_description: FAIL {error}")
        return 1

    print(f"scan_description: wrote {output}, {len(chains)} chains of "
          f"{', '.join(str(len(chain.flops)) for chain in chains)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
