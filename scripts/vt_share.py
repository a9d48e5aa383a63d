#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level, from its DEF or netlist."""

import argparse
import gzip
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

from scan_shift import CheckError, read_netlists

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LOGIC_CELL = r"(?<![\w\\])((?!TAPCELL|FILLER|DECAP)[A-Za-z]\w*_ASAP7_75t_)"


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section[1])
    masters = []
    for statement in section[2].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: not a component: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(masters)}")
    return masters


def netlist_masters(path):
    modules = read_netlists([path])
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} modules are instantiated by none: {' '.join(tops)}")
    return [instance.cell for instance in modules[tops[0]].instances.values()]


def count(path):
    masters = def_masters(path) if re.search(r"\.def(\.gz)?$", str(path)) else netlist_masters(path)
    counts = Counter()
    others = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        elif match[2] in THRESHOLDS:
            counts[THRESHOLDS[match[2]]] += 1
        else:
            raise CheckError(f"{path}: {master} has no known threshold")
    cells = sum(counts[name] for name in THRESHOLDS.values())
    if cells == 0:
        raise CheckError(f"{path}: no standard cells")
    return counts, cells, others


def report(levels, limit):
    lines = [f"{'level':<16} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>10}  {'limit':>5}  result"]
    notes = []
    ok = True
    for level, path in levels:
        counts, cells, others = count(path)
        share = 100.0 * counts["SLVT"] / cells
        passed = share <= limit
        ok = ok and passed
        lines.append(f"{level:<16} {cells:>7} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SLVT']:>7} "
                     f"{share:>9.1f}%  {limit:>4.0f}%  {'pass' if passed else 'FAIL'}")
        notes.append(f"{level}: {path}, {counts['physical']} taps, fillers and decaps and "
                     f"{sum(others.values())} macros and blocks ({', '.join(sorted(others)) or 'none'}) left out")
    lines.extend([""] + notes + ["", f"SLVT share: {'PASS' if ok else 'FAIL'}"])
    return "\n".join(lines) + "\n", ok


def self_test(levels, limit, work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    lines = []
    text, ok = report(levels, limit)
    lines.append(f"clean input: {'PASS' if ok else 'FAIL'} (expected PASS)")
    for level, path in levels:
        original = read_text(path)
        suffix = "".join(Path(path).suffixes[-2:]) if str(path).endswith(".gz") else Path(path).suffix
        faults = [("every RVT cell made SLVT", original.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ").replace("_ASAP7_75t_R\n", "_ASAP7_75t_SL\n")),
                  ("one cell given an unknown threshold", re.sub(LOGIC_CELL + r"(R|L)\b", r"\1XL", original, count=1))]
        if suffix.startswith(".def"):
            faults.append(("one component removed", re.sub(r"^\s*- \S+ " + LOGIC_CELL + r"\w+ [^;]*;\s*\n", "", original, count=1, flags=re.M)))
        for number, (title, damaged) in enumerate(faults, 1):
            copy = work / f"{level}_fault_{number}{suffix.replace('.gz', '')}"
            copy.write_text(damaged)
            try:
                caught = not report([(level, copy)], limit)[1]
                outcome = "share over the limit" if caught else "passed"
            except CheckError as error:
                caught, outcome = True, str(error)
            ok = ok and caught and damaged != original
            lines.append(f"{level} fault {number}, {title}: {'caught' if caught and damaged != original else 'MISSED'} ({outcome})")
    lines.append(f"SLVT share self-test: {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n", ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level's DEF or netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--self-test", metavar="FOLDER", help="plant faults in copies under FOLDER and expect each to fail")
    args = parser.parse_args()
    try:
        levels = []
        for item in args.levels:
            level, separator, path = item.partition("=")
            if not separator or not Path(path).is_file():
                raise CheckError(f"not LEVEL=FILE of an existing file: {item}")
            levels.append((level, path))
        if args.self_test:
            text, ok = self_test(levels, args.limit, Path(args.self_test))
        else:
            text, ok = report(levels, args.limit)
    except (CheckError, OSError, ValueError) as error:
        text, ok = f"SLVT share: FAIL\n{type(error).__name__}: {error}\n", False
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
