#!/usr/bin/env python3
# Scan description against the flush's trace

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|"[^"\n]*"|[{};!]|[^\s{};!"]+', re.S)
DIRECTIONS = {"In", "Out", "InOut", "Supply", "Pseudo"}
HEADER_FIELDS = {"Title", "Date", "Source"}
CHAIN_FIELDS = ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock", "ScanInversion", "ScanCells")


class DescriptionError(Exception):
    pass


def tokens_of(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise DescriptionError(f"unparsed text at line {line}")
        token = match.group(0)
        position = match.end()
        if not token.isspace() and not token.startswith("//") and not token.startswith("/*"):
            tokens.append(token)
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise DescriptionError("the description ends early")
        if expected is not None and token != expected:
            raise DescriptionError(f"expected {expected}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token in "{};!":
            raise DescriptionError(f"expected a name, found {token}")
        return token[1:-1] if token.startswith('"') else token


def read_chain(reader, name):
    chain = {"name": name}
    reader.take("{")
    while reader.peek() != "}":
        field = reader.take()
        if field not in CHAIN_FIELDS:
            raise DescriptionError(f"ScanChain {name}: unknown statement {field}")
        if field in chain:
            raise DescriptionError(f"ScanChain {name}: {field} given twice")
        if field in ("ScanLength", "ScanInversion"):
            value = reader.take()
            if not value.isdecimal():
                raise DescriptionError(f"ScanChain {name}: {field} {value} is not a number")
            chain[field] = int(value)
        elif field in ("ScanIn", "ScanOut"):
            chain[field] = reader.name()
        elif field == "ScanMasterClock":
            chain[field] = []
            while reader.peek() != ";":
                chain[field].append(reader.name())
        else:
            cells = []
            while reader.peek() != ";":
                mark = "!" if reader.peek() == "!" else ""
                if mark:
                    reader.take()
                cells.append(mark + reader.name())
            chain[field] = cells
        reader.take(";")
    reader.take("}")
    missing = [field for field in CHAIN_FIELDS if field not in chain]
    if missing:
        raise DescriptionError(f"ScanChain {name}: no {', '.join(missing)}")
    return chain


def read_description(path):
    """Return the signals and the scan chains of a STIL file, in file order."""
    reader = Reader(tokens_of(Path(path).read_text()))
    reader.take("STIL")
    reader.take()
    reader.take(";")
    signals = {}
    chains = []
    while reader.peek() is not None:
        block = reader.take()
        if block == "Header":
            reader.take("{")
            while reader.peek() != "}":
                field = reader.take()
                if field not in HEADER_FIELDS:
                    raise DescriptionError(f"Header: unknown statement {field}")
                reader.name()
                reader.take(";")
            reader.take("}")
        elif block == "Signals":
            reader.take("{")
            while reader.peek() != "}":
                signal = reader.name()
                direction = reader.take()
                if direction not in DIRECTIONS:
                    raise DescriptionError(f"signal {signal}: unknown direction {direction}")
                signals[signal] = direction
                reader.take(";")
            reader.take("}")
        elif block == "ScanStructures":
            if reader.peek() != "{":
                reader.name()
            reader.take("{")
            while reader.peek() != "}":
                reader.take("ScanChain")
                chains.append(read_chain(reader, reader.name()))
            reader.take("}")
        else:
            raise DescriptionError(f"unknown block {block}")
    if not chains:
        raise DescriptionError("no ScanStructures block, or one without chains")
    return signals, chains


def read_header(path):
    """Return the chain lengths and inversions that the flush shifts by."""
    text = Path(path).read_text()
    values = {}
    for name in ("CHAIN_LENGTH", "CHAIN_INVERTS"):
        match = re.search(name + r"\s*\[CHAIN_COUNT\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            raise DescriptionError(f"{path}: no {name}")
        values[name] = [int(value) for value in match.group(1).split(",")]
    return values["CHAIN_LENGTH"], values["CHAIN_INVERTS"]


def compare(described, traced, shifted, signals):
    """Return the differences between one described chain and the traced one."""
    faults = []
    name = described["name"]
    for port, direction in ((described["ScanIn"], "In"), (described["ScanOut"], "Out")):
        if signals.get(port) != direction:
            faults.append(f"{port} is not declared {direction} in Signals")
    if described["ScanOut"] != traced["scan_out"]:
        faults.append(f"ScanOut {described['ScanOut']}, the flush traced {traced['scan_out']}")
    if traced["clock"] is not None and described["ScanMasterClock"] != [traced["clock"]]:
        clocks = " ".join(described["ScanMasterClock"])
        faults.append(f"ScanMasterClock {clocks}, the flush traced {traced['clock']}")
    if described["ScanLength"] != len(described["ScanCells"]):
        faults.append(f"ScanLength {described['ScanLength']} with {len(described['ScanCells'])} cells listed")
    if described["ScanLength"] != traced["length"] or described["ScanLength"] != shifted[0]:
        faults.append(f"ScanLength {described['ScanLength']}, the flush traced {traced['length']} flip-flops "
                      f"and shifted through {shifted[0]}")
    if described["ScanInversion"] != int(traced["inverts"]) or described["ScanInversion"] != shifted[1]:
        faults.append(f"ScanInversion {described['ScanInversion']}, the flush traced {int(traced['inverts'])} "
                      f"and shifted with {shifted[1]}")
    cells, expected = described["ScanCells"], traced["cells"]
    differing = [position for position in range(min(len(cells), len(expected)))
                 if cells[position] != expected[position]]
    if differing:
        first = differing[0]
        faults.append(f"{len(differing)} cells out of order, first cell {first + 1} is {cells[first]}, "
                      f"the flush traced {expected[first]}")
    return [f"{name}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description="Compare a STIL scan description with the flush's trace")
    parser.add_argument("--description", required=True, help="STIL file")
    parser.add_argument("--order", required=True, help="the trace's chain order (scan_chains.py --order)")
    parser.add_argument("--header", required=True, help="the include that the flush shifts by")
    arguments = parser.parse_args()

    try:
        print(f"description: reading {arguments.description}")
        signals, chains = read_description(arguments.description)
        order = json.loads(Path(arguments.order).read_text())
        lengths, inversions = read_header(arguments.header)
        traced = {chain["scan_in"]: chain for chain in order["chains"]}
        if not (len(traced) == len(order["chains"]) == len(lengths) == len(inversions)):
            raise DescriptionError(f"{arguments.order} and {arguments.header} differ in their chains")
    except (OSError, ValueError, KeyError, TypeError, DescriptionError) as error:
        print(f"description: FAIL {error}")
        return 1

    failures = 0
    described_inputs = [chain["ScanIn"] for chain in chains]
    for scan_in in sorted(set(traced) - set(described_inputs)):
        print(f"description: FAIL the flush traced the chain from {scan_in}, which the description lacks")
        failures += 1
    for chain in chains:
        if described_inputs.count(chain["ScanIn"]) > 1:
            print(f"description: FAIL {chain['name']}: ScanIn {chain['ScanIn']} is taken by more than one chain")
            failures += 1
            continue
        if chain["ScanIn"] not in traced:
            print(f"description: FAIL {chain['name']}: the flush traced no chain from {chain['ScanIn']}")
            failures += 1
            continue
        expected = traced[chain["ScanIn"]]
        index = expected["chain"]
        faults = compare(chain, expected, (lengths[index], inversions[index]), signals)
        for fault in faults:
            print(f"description: FAIL {fault}")
        if faults:
            failures += 1
        else:
            print(f"description: {chain['name']}: {chain['ScanLength']} cells from {chain['ScanIn']} to "
                  f"{chain['ScanOut']} on {chain['ScanMasterClock'][0]}, as traced and shifted")

    if failures:
        print(f"description: FAIL, {failures} of {len(traced)} chains differ from the flush's trace")
        return 1
    print(f"description: PASS, the {len(chains)} chains of {arguments.description} match the flush's trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
