#!/usr/bin/env python3
"""Block power from the sixteen tiles' own activity at the top's workload."""

import argparse
import csv
import json
import sys
from pathlib import Path

TILES = 16
ROW_TILES = 8
GROUPS = ("input_bus", "clock_network", "registers", "other")


def read_json(path):
    with open(path) as file:
        return json.load(file)


def tile_figures(folder):
    """Total, internal, switching and leakage in mW, and the groups' totals in mW."""
    power = read_json(folder / "power.json")["Total"]
    groups = read_json(folder / "groups.json")
    figures = {name: 1e3 * power[name] for name in ("total", "internal", "switching", "leakage")}
    figures.update({group: 1e3 * groups[group]["total"] for group in GROUPS})
    return figures


def bus_source(tile):
    return "stream" if tile % ROW_TILES < ROW_TILES // 2 else "far copy"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True,
                        help="sign-off folder with txp_tile/report.json and txp_top/report.json")
    parser.add_argument("--reproduction", type=Path, required=True,
                        help="power folder of the tile bench's random run on the netlist")
    parser.add_argument("--workload", type=Path, required=True,
                        help="folder with tile_N/ power folders of the whole workload run")
    parser.add_argument("--streaming", type=Path,
                        help="folder with tile_N/ power folders of the streaming window")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest distance of the reproduction from sign-off's tile figure, in per cent")
    parser.add_argument("--output", type=Path, required=True, help="summary text; a CSV goes beside it")
    arguments = parser.parse_args()

    tile_report = read_json(arguments.signoff / "txp_tile" / "report.json")["figures"]
    top_report = read_json(arguments.signoff / "txp_top" / "report.json")["figures"]
    signoff_tile = tile_report["power_mw"]
    signoff_block = top_report["power_mw"]
    top_own = top_report["power_mw"] - top_report["macro_power_mw"]
    print(f"block_power: sign-off tile {signoff_tile:.3f} mW, block {signoff_block:.3f} mW, "
          f"top's own cells {top_own:.3f} mW")

    # Reproduction of the tile figure on the tile bench's own run
    reproduction = tile_figures(arguments.reproduction)
    offset = 100.0 * (reproduction["total"] / signoff_tile - 1.0)
    verdict = "PASS" if abs(offset) <= arguments.tolerance else "FAIL"
    print(f"block_power: reproduction {reproduction['total']:.3f} mW, {offset:+.2f}% from sign-off "
          f"(at most {arguments.tolerance:g}%): {verdict}")

    # Collect every tile
    failed = False
    workload = {}
    streaming = {}
    for tile in range(TILES):
        folder = arguments.workload / f"tile_{tile}"
        if not (folder / "power.json").exists():
            print(f"block_power: FAIL, no power of tile {tile} in {folder}")
            failed = True
            continue
        workload[tile] = tile_figures(folder)
        if arguments.streaming:
            window = arguments.streaming / f"tile_{tile}"
            if (window / "power.json").exists():
                streaming[tile] = tile_figures(window)
        print(f"block_power: tile {tile:2d} {workload[tile]['total']:.3f} mW")
    if failed:
        print("block_power: FAIL")
        return 1

    tiles_total = sum(figures["total"] for figures in workload.values())
    block = tiles_total + top_own

    # Table of the tiles, then the block
    lines = [
        f"Tile power at the top's workload, TT, against sign-off's {signoff_tile:.3f} mW a tile",
        "",
        f"Reproduction on the tile bench's random run: {reproduction['total']:.3f} mW "
        f"({offset:+.2f}% from sign-off's {signoff_tile:.3f} mW)",
        "",
    ]
    header = (f"{'tile':>4} {'row':>3} {'col':>3} {'in_data':>8} {'total':>7} {'internal':>8} {'switching':>9} "
              f"{'leakage':>7} {'input bus':>9} {'clock':>7} {'registers':>9} {'other':>7} {'share':>6}")
    if streaming:
        header += f" {'streaming':>9}"
    lines += [header + "   (mW, share of sign-off's tile figure)", "-" * len(header)]
    rows = []
    for tile, figures in workload.items():
        line = (f"{tile:>4} {tile // ROW_TILES:>3} {tile % ROW_TILES:>3} {bus_source(tile):>8} "
                f"{figures['total']:7.3f} {figures['internal']:8.3f} {figures['switching']:9.3f} "
                f"{figures['leakage']:7.3f} {figures['input_bus']:9.3f} {figures['clock_network']:7.3f} "
                f"{figures['registers']:9.3f} {figures['other']:7.3f} {figures['total'] / signoff_tile:6.1%}")
        row = {"tile": tile, "row": tile // ROW_TILES, "column": tile % ROW_TILES, "in_data": bus_source(tile)}
        row.update({f"{name}_mw": round(value, 6) for name, value in figures.items()})
        if streaming:
            line += f" {streaming[tile]['total']:9.3f}" if tile in streaming else f" {'':>9}"
            row["streaming_total_mw"] = round(streaming[tile]["total"], 6) if tile in streaming else ""
        lines.append(line)
        rows.append(row)
    lines += [
        "",
        f"Sixteen tiles:          {tiles_total:8.3f} mW (sign-off: 16 x {signoff_tile:.3f} = "
        f"{TILES * signoff_tile:.3f} mW)",
        f"Top's own cells:        {top_own:8.3f} mW (sign-off's top run)",
        f"Block:                  {block:8.3f} mW (sign-off: {signoff_block:.3f} mW, "
        f"{100.0 * (block / signoff_block - 1.0):+.1f}%)",
    ]
    if streaming:
        window_total = sum(figures["total"] for figures in streaming.values())
        lines.append(f"Tiles while streaming:  {window_total:8.3f} mW (the streaming window alone)")
    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    with open(arguments.output.with_suffix(".csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(text, end="")

    if verdict == "FAIL":
        print("block_power: FAIL, the reproduction is off")
        return 1
    print(f"block_power: PASS, block {block:.3f} mW against sign-off's {signoff_block:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
