#!/usr/bin/env python3
"""Fails on negative slack or router violations of a flow stage that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("summary", help="the stage's summary report")
    parser.add_argument("--drc", help="the router's violation report, empty when clean")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    text = Path(args.summary).read_text()
    figures = re.findall(r"^(slow|fast|\w+)?\s*setup wns (-?[\d.]+) ps, tns (-?[\d.]+) ps, hold wns (-?[\d.]+) ps", text, re.M)
    if not figures:
        print(f"FAIL  {args.level}: no slack line in {args.summary}")
        sys.exit(1)

    failed = 0
    for corner, setup, _, hold in figures:
        corner = corner or "slow"
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"flow_{args.level}_{kind}_{corner}"
            if value >= 0:
                print(f"pass  {key} {value:+.1f} ps")
            elif key in listed:
                print(f"open  {key} {value:+.1f} ps, listed in {args.pending}")
            else:
                print(f"FAIL  {key} {value:+.1f} ps")
                failed += 1

    if args.drc:
        report = Path(args.drc)
        if not report.exists():
            print(f"FAIL  flow_{args.level}_drc: no report {report}")
            failed += 1
        else:
            count = len(re.findall(r"^\s*violation type", report.read_text(), re.M | re.I))
            key = f"flow_{args.level}_drc"
            if count == 0 and report.stat().st_size == 0:
                print(f"pass  {key} 0 violations")
            elif key in listed:
                print(f"open  {key} {count} violations, listed in {args.pending}")
            else:
                print(f"FAIL  {key} {count} violations in {report}")
                failed += 1

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
