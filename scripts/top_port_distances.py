#!/usr/bin/env python3
"""Wire distance between the top's registers and the slice ports of a placed top.

For every input port group of each slice, the distance runs from the register that drives it
(through buffers and inverters) to the slice pin; for the result port, from the slice pin to
the register that it feeds. Distances are Manhattan, in microns, between cell origins and pin
centres. The farthest instance gives the longest distance of a group, the nearest the shortest.
"""
import re
import sys
from collections import defaultdict

GROUPS = {
    "ix": re.compile(r"^ix_(valid|ctl|data)"),
    "tw": re.compile(r"^tw_(valid|table|data)"),
    "rs_grant": re.compile(r"^rs_grant$"),
    "rs": re.compile(r"^rs_(valid|data)"),
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDF|DFF)")


def slice_pins(lef_text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)\n\s*END \1", lef_text, re.S | re.M):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return pins


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = {}
    pin_net = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        ends = [(c.replace("\\", ""), p.replace("\\", "")) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
        nets[name] = ends
        for end in ends:
            pin_net[end] = name
    return cells, nets, pin_net


def main():
    text = open(sys.argv[1]).read()
    pins = slice_pins(open(sys.argv[2]).read())
    cells, nets, pin_net = read_def(text)

    def trace(cell, pin, forward):
        """Registers reached from (cell, pin) through buffers, with their places."""
        found = []
        seen = set()
        todo = [pin_net.get((cell, pin))]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for other, other_pin in nets[net]:
                if other not in cells or (other, other_pin) == (cell, pin):
                    continue
                master = cells[other][0]
                driving = other_pin in ("Y", "QN", "Q")
                if forward == driving:
                    continue
                if REGISTER.match(master):
                    found.append(cells[other][1:])
                elif PASS_THROUGH.match(master):
                    todo.append(pin_net.get((other, "Y" if forward else "A")))
        return found

    table = defaultdict(list)
    slices = sorted(name for name, value in cells.items() if value[0] == "lutx_slice")
    for inst in slices:
        master, ox, oy = cells[inst]
        for pin, (px, py) in pins.items():
            group = next((g for g, rule in GROUPS.items() if rule.match(pin)), None)
            if group is None:
                continue
            registers = trace(inst, pin, forward=(group == "rs"))
            for rx, ry in registers:
                table[(inst, group)].append(abs(rx - ox - px) + abs(ry - oy - py))

    print("%-10s %-9s %6s %8s %8s" % ("instance", "group", "pins", "min_um", "max_um"))
    for group in GROUPS:
        for inst in slices:
            values = table[(inst, group)]
            if values:
                print("%-10s %-9s %6d %8.1f %8.1f" % (inst, group, len(values), min(values), max(values)))
    print()
    for group in GROUPS:
        values = [v for inst in slices for v in table[(inst, group)]]
        if values:
            print("%-9s longest %6.1f um, shortest %6.1f um" % (group, max(values), min(values)))


main()
