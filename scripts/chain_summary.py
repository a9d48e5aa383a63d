"""Sums up the scan chains of a chains.tsv (length, clock, lockup latches and inversion) and checks
the rules of the stitching: one clock a chain, the hardened blocks in the given order ahead of the
level's own flops, own flops shared evenly among the chains of a clock, and no chain ending on a
synchronizer's first stage."""

import argparse
import collections
import csv
import re
import sys


def read_chains(path):
    chains = collections.OrderedDict()
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def clocks_wanted(entries):
    wanted = {}
    for entry in entries:
        span, _, clock = entry.partition("=")
        low, _, high = span.partition("-")
        for index in range(int(low), int(high or low) + 1):
            wanted[index] = clock
    return wanted


def check(chains, args, out=sys.stdout):
    """Prints the table and returns the faults."""
    if not chains:
        return ["no chains in the file"]
    wanted = clocks_wanted(args.clocks)
    avoid = re.compile(args.avoid_last)
    faults = []
    own_counts = collections.defaultdict(dict)
    print(f"{'chain':>5} {'clock':<9} {'flops':>5} {'own':>5} {'latches':>7} {'out inverted':>12}  last flop", file=out)
    for index, rows in chains.items():
        cells = [row for row in rows if row["cell"] != "port"]
        flops = [row for row in cells if row["output"] == "QN"]
        latches = len(cells) - len(flops)
        clocks = sorted({row["clock"] for row in cells})
        own = [row for row in flops if "/" not in row["instance"]]
        last = flops[-1]["instance"] if flops else ""
        print(f"{index:>5} {','.join(clocks):<9} {len(flops):>5} {len(own):>5} {latches:>7} {rows[-1]['inverted']:>12}  {last}",
              file=out)

        if not flops or rows[-1]["cell"] != "port":
            faults.append(f"chain {index} has no flops or no scan output row")
            continue
        if avoid.search(last):
            faults.append(f"chain {index} ends on {last}")
        if len(clocks) != 1 or (index in wanted and clocks != [wanted[index]]):
            faults.append(f"chain {index} runs on {', '.join(clocks)}"
                          f"{', not ' + wanted[index] if index in wanted else ''}")
        else:
            own_counts[clocks[0]][index] = len(own)

        # blocks and own flops in the order of the file
        if args.blocks:
            visits = []
            for row in cells:
                block = row["instance"].split("/", 1)[0] if "/" in row["instance"] else "own flops"
                if not visits or visits[-1] != block:
                    visits.append(block)
            if visits not in (args.blocks, args.blocks + ["own flops"]):
                faults.append(f"chain {index} runs through {', '.join(visits)}, not {', '.join(args.blocks)} and then own flops")

    for clock, counts in own_counts.items():
        if len(counts) > 1 and max(counts.values()) - min(counts.values()) > 1:
            faults.append(f"own flops on {clock} are not shared evenly: {min(counts.values())} to {max(counts.values())} a chain")

    lengths = [sum(row["output"] == "QN" for row in rows) for rows in chains.values()]
    print(f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain", file=out)
    return faults


def self_test(chains, args):
    """Plants one fault a copy and passes only if each copy fails."""
    first, last = min(chains), max(chains)

    def copy():
        return collections.OrderedDict((index, [dict(row) for row in rows]) for index, rows in chains.items())

    def own_rows(rows):
        return [number for number, row in enumerate(rows) if row["cell"] != "port" and "/" not in row["instance"]]

    planted = []
    faulty = copy()
    rows = faulty[first]
    if not own_rows(rows):
        return [f"planted fault: chain {first} has no own flop"], False
    rows.insert(0, rows.pop(own_rows(rows)[-1]))
    planted.append(("the last own flop of the first chain moved ahead of its blocks", faulty))

    faulty = copy()
    other = next((row["clock"] for rows in chains.values() for row in rows
                  if row["cell"] != "port" and row["clock"] != faulty[last][0]["clock"]), "clk")
    faulty[last][len(faulty[last]) // 2]["clock"] = other
    planted.append((f"one flop of the last chain clocked by {other}", faulty))

    faulty = copy()
    moved = [faulty[first].pop(number) for number in reversed(own_rows(faulty[first])[-2:])]
    faulty[first + 1][-1:-1] = moved
    planted.append(("two own flops of the first chain moved to the second", faulty))

    faulty = copy()
    end = own_rows(faulty[first])[-1]
    faulty[first][end]["instance"] += ".stage1"
    planted.append(("the first chain ends on a flop named as a first stage", faulty))

    lines = []
    clean = check(chains, args, out=open("/dev/null", "w"))
    ok = not clean
    lines.append(f"clean input: {'PASS' if ok else 'FAIL'} (expected PASS){'; ' + '; '.join(clean) if clean else ''}")
    for title, faulty in planted:
        faults = check(faulty, args, out=open("/dev/null", "w"))
        ok = ok and bool(faults)
        lines.append(f"{title}: {'caught' if faults else 'MISSED'}{' (' + faults[0] + ')' if faults else ''}")
    lines.append(f"chain rules self-test: {'PASS' if ok else 'FAIL'}")
    return lines, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chains.tsv written by the stitch stage")
    parser.add_argument("--avoid-last", default=r"\.stage1", help="pattern that no chain may end on")
    parser.add_argument("--blocks", nargs="*", default=[], metavar="INSTANCE",
                        help="block instances that every chain must pass in this order, ahead of the level's own flops")
    parser.add_argument("--clocks", nargs="*", default=[], metavar="CHAINS=CLOCK",
                        help="clock of a range of chains, such as 0-15=clk")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the file and expect each to fail")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, KeyError, ValueError) as error:
        print(f"chain rules: FAIL\n{type(error).__name__}: {error}")
        return 1
    if args.self_test:
        lines, ok = self_test(chains, args)
        print("\n".join(lines))
        return 0 if ok else 1
    faults = check(chains, args)
    for fault in faults:
        print(fault)
    print(f"chain rules: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
