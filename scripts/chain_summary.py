"""Sums up the scan chains of a chains.tsv: length, clock, lockup latches and inversion."""

import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chains.tsv written by the stitch stage")
    parser.add_argument("--avoid-last", default=r"\.stage1", help="pattern that no chain may end on")
    args = parser.parse_args()

    chains = collections.OrderedDict()
    with open(args.chains, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)

    avoid = re.compile(args.avoid_last)
    faults = 0
    print(f"{'chain':>5} {'clock':<9} {'flops':>5} {'latches':>7} {'out inverted':>12}  last flop")
    for index, rows in chains.items():
        cells = [row for row in rows if row["cell"] != "port"]
        flops = [row for row in cells if row["output"] == "QN"]
        latches = len(cells) - len(flops)
        clocks = sorted({row["clock"] for row in cells})
        last = flops[-1]["instance"]
        print(f"{index:>5} {','.join(clocks):<9} {len(flops):>5} {latches:>7} {rows[-1]['inverted']:>12}  {last}")
        if avoid.search(last):
            print(f"chain {index} ends on {last}", file=sys.stderr)
            faults += 1

    lengths = [sum(row["output"] == "QN" for row in rows) for rows in chains.values()]
    print(f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
