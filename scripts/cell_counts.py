#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by kind and threshold, with the area after the scan swap
and the outline that the area gives at a utilization."""

import argparse
import gzip
import re
from collections import Counter


def read_usage(path):
    """Rows of count, area and cell from a flat cell usage report."""
    rows = []
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and not match.group(3).endswith("cells"):
            rows.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    return rows


def liberty_areas(path):
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    return {name: float(area) for name, area in re.findall(r"cell \((\w+)\)\s*\{.*?area : ([\d.]+)", text, re.S)}


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if "_ASAP7_" not in cell:
        return "macros"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage", help="flat cell usage report of synthesis")
    parser.add_argument("--liberty", help="Liberty of the flops, for the areas of the scan twins")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros, for their drawn area")
    parser.add_argument("--utilization", type=float, default=0.58)
    args = parser.parse_args()

    rows = read_usage(args.usage)
    total = sum(count for count, _, cell in rows if kind(cell) != "macros")
    counts, areas, flavours = Counter(), Counter(), Counter()
    for count, area, cell in rows:
        counts[kind(cell)] += count
        areas[kind(cell)] += area
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if flavour:
            flavours[flavour.group(1)] += count

    print(f"{'kind':<12} {'cells':>7} {'area um2':>10}")
    for name in ("flops", "clock gates", "logic", "macros"):
        print(f"{name:<12} {counts[name]:>7} {areas[name]:>10.1f}")
    print(f"{'total':<12} {total:>7} {sum(areas[k] for k in areas if k != 'macros'):>10.1f}   (standard cells)")
    print()
    print(f"{'threshold':<12} {'cells':>7} {'share':>7}")
    for name, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        print(f"{label:<12} {flavours[name]:>7} {100.0 * flavours[name] / total:>6.1f}%")

    if args.liberty:
        twins = liberty_areas(args.liberty)
        growth = 0.0
        for count, area, cell in rows:
            match = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", cell)
            if match:
                twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
                growth += count * (twins[twin] - twins[cell])
        cells = sum(areas[k] for k in areas if k != "macros") + growth
        macros = sum(count * lef_areas(args.lef).get(cell, area / count) for count, area, cell in rows if kind(cell) == "macros")
        print()
        print(f"cells with scan flops {cells:.1f} um2, macros {macros:.1f} um2")
        print(f"outline at {100 * args.utilization:.0f}%: {(cells + macros) / args.utilization:.0f} um2")


if __name__ == "__main__":
    main()
