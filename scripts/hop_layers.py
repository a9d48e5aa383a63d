#!/usr/bin/env python3
"""Routed wire of the top's T1 to T2 hop by layer, from a routed DEF.

The hop's nets are the output nets of the operand-queue banks' T1 registers and the nets behind
the buffers and inverters on them, as flow/lutx_top/hop_nets.tcl finds them in the database.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

T1_REGISTER = re.compile(r"^u_issue\.u_opq\.g_bank\\?\[\d+\\?\]\.u_bank\.u_issue\..*stored")
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Q", "QN", "Y"}


class InputError(Exception):
    pass


def section(text, name):
    found = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not found:
        raise InputError(f"no {name} section")
    return found.group(0)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError("no UNITS DISTANCE MICRONS line")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        nets[found.group(1)] = found.group(2)
    if not masters or not nets:
        raise InputError("no components or no nets")
    return int(units.group(1)), masters, nets


def hop_nets(masters, nets):
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0]) for name, body in nets.items()}
    driven = {}
    for name, connections in pins.items():
        for component, pin in connections:
            if component != "PIN" and pin in OUTPUT_PINS:
                driven[(component, pin)] = name
    start = [driven[(c, p)] for c in masters if T1_REGISTER.search(c) and REGISTER_MASTER.match(masters[c])
             for p in ("Q", "QN") if (c, p) in driven]
    if not start:
        raise InputError("no T1 register of the operand-queue banks drives a net")
    seen = set(start)
    todo = list(start)
    while todo:
        for component, pin in pins[todo.pop()]:
            if component == "PIN" or pin != "A" or not REPEATER_MASTER.match(masters.get(component, "")):
                continue
            out = driven.get((component, "Y"))
            if out and out not in seen:
                seen.add(out)
                todo.append(out)
    return len(start), seen


def wire_by_layer(units, body):
    length = Counter()
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", body):
        last = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            if last is None:
                if "*" in (x, y):
                    raise InputError(f"a wire on {layer} starts with '*'")
                last = (int(x), int(y))
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length[layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
            last = here
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF of the top")
    args = parser.parse_args()
    try:
        units, masters, nets = read_def(args.def_file)
        registers, hop = hop_nets(masters, nets)
    except (InputError, OSError) as error:
        print(f"hop_layers: {error}", file=sys.stderr)
        return 2
    total = Counter()
    for name in hop:
        total.update(wire_by_layer(units, nets[name]))
    wire = sum(total.values())
    if wire <= 0:
        print("hop_layers: the hop's nets have no routed wire", file=sys.stderr)
        return 2
    print(f"{args.def_file}: {len(hop)} hop nets from {registers} T1 registers, {wire:.0f} um of wire")
    for layer in sorted(total, key=lambda name: int(name[1:])):
        print(f"{layer:4s} {total[layer]:9.0f} um {100 * total[layer] / wire:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
