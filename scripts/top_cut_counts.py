#!/usr/bin/env python3
"""Nets of a placed top that cross vertical cuts of the die, by the bus that they carry.

A net crosses a cut where its pins lie on both sides of it. Each net takes the kind of the
registers, ports and slice pins that it reaches through buffers and inverters, so that every
segment of a buffered bus counts as that bus. Figures are lower bounds on the wires that the
router needs across each cut.
"""
import argparse
import re
from collections import defaultdict

REPEATER = re.compile(r"^(BUF|INV|HB)")

# first match wins, on the far ends of a net
KINDS = [
    ("index", re.compile(r"^u_slice_\d/ix_")),
    ("table write", re.compile(r"^u_slice_\d/tw_")),
    ("results", re.compile(r"^(u_slice_\d/rs_|port/rf_res_data|u_result\.u_t3\.)")),
    ("operand", re.compile(r"^(port/rf_opd_data|u_issue\.u_t0_operand\.|u_issue\.u_opq\.|u_issue\.u_t1_operand\.)")),
    ("crossbar", re.compile(r"^(u_issue\.t1_|u_unpack\.)")),
    ("scan and ring", re.compile(r"^(u_slice_\d/(scan|ring)|port/(scan|ring))")),
]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, x, y in re.findall(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M | re.S):
        ports[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        ends = [(c.replace("\\", ""), p.replace("\\", "")) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
        nets[name] = ends
    return cells, ports, nets


def slice_pins(path):
    """Centre x of each pin of the slice's abstract, from its origin."""
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)\n\s*END \1", open(path).read(), re.S | re.M):
        rect = re.search(r"RECT\s+(\S+)\s+\S+\s+(\S+)", body)
        if rect:
            pins[name] = (float(rect.group(1)) + float(rect.group(2))) / 2
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("slice_lef", help="abstract of lutx_slice, for the places of its pins (the slices stand in R0)")
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x of each cut in microns")
    args = parser.parse_args()

    cells, ports, nets = read_def(args.def_file)
    offsets = slice_pins(args.slice_lef)
    pin_net = {}
    for name, ends in nets.items():
        for end in ends:
            pin_net[end] = name

    def far_ends(net):
        """Registers, ports and block pins reached from a net through repeaters."""
        found, seen, todo = set(), {net}, [net]
        while todo:
            for cell, pin in nets[todo.pop()]:
                if cell == "PIN":
                    found.add(f"port/{pin}")
                    continue
                master = cells.get(cell, ("",))[0]
                if REPEATER.match(master):
                    for other in ("A", "Y"):
                        step = pin_net.get((cell, other))
                        if step and step not in seen:
                            seen.add(step)
                            todo.append(step)
                elif master == "lutx_slice":
                    found.add(f"{cell}/{pin}")
                else:
                    found.add(cell)
        return found

    counts = defaultdict(lambda: defaultdict(int))
    kinds = [kind for kind, _ in KINDS] + ["other"]
    for name, ends in nets.items():
        xs = []
        for cell, pin in ends:
            if cell == "PIN":
                if pin in ports:
                    xs.append(ports[pin][0])
            elif cell in cells:
                master, x, y = cells[cell]
                xs.append(x + offsets.get(pin, 0.0) if master == "lutx_slice" else x)
        if len(xs) < 2 or name in ("VDD", "VSS"):
            continue
        low, high = min(xs), max(xs)
        crossed = [cut for cut in args.cuts if low < cut < high]
        if not crossed:
            continue
        reached = far_ends(name)
        kind = next((kind for kind, pattern in KINDS if any(pattern.match(end) for end in reached)), "other")
        for cut in crossed:
            counts[cut][kind] += 1

    print(f"{'nets':<14}" + "".join(f"{cut:>10.1f}" for cut in args.cuts))
    for kind in kinds:
        print(f"{kind:<14}" + "".join(f"{counts[cut][kind]:>10d}" for cut in args.cuts))
    print(f"{'total':<14}" + "".join(f"{sum(counts[cut].values()):>10d}" for cut in args.cuts))


if __name__ == "__main__":
    main()
