#!/usr/bin/env python3
"""Writes the signal pins of a routed DEF in their order along each edge, with layer, side and
centre, and holds them to the freeze table of the level."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")
HEADER = ("pin", "direction", "layer", "side", "x_um", "y_um")


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and design and section):
        fail(f"{def_path} lacks a design name, units, die area or pins")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())

    entries = re.split(r"^    - ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{def_path} declares {section.group(1)} pins and holds {len(entries)}")

    pins = []
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not direction or len(shapes) != 1 or len(place) != 1:
            fail(f"pin {name} of {def_path} has no direction, or not exactly one shape and place")
        layer, x1, y1, x2, y2 = shapes[0][0], *(int(value) for value in shapes[0][1:])
        x, y, orient = int(place[0][0]), int(place[0][1]), place[0][2]
        if orient != "N":
            fail(f"pin {name} of {def_path} stands in {orient}, and only N is read")
        box = (x + x1, y + y1, x + x2, y + y2)

        touching = [side for side, hit in zip(SIDES, (box[3] == top, box[2] == right, box[1] == bottom, box[0] == left)) if hit]
        if len(touching) != 1:
            fail(f"pin {name} of {def_path} touches {len(touching)} edges of the die")
        centre_x = (box[0] + box[2]) / 2 / scale
        centre_y = (box[1] + box[3]) / 2 / scale
        pins.append((name, direction.group(1).lower(), layer, touching[0], centre_x, centre_y))
    if not pins:
        fail(f"{def_path} has no signal pin")

    # along each edge, clockwise from the north-west corner
    def order(pin):
        side = SIDES.index(pin[3])
        along = {"north": pin[4], "east": -pin[5], "south": -pin[4], "west": pin[5]}[pin[3]]
        return (side, along, pin[0])

    return design.group(1), sorted(pins, key=order)


def read_freeze(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "pin":
            continue
        if len(fields) != 5:
            fail(f"{path}: pin row of {len(fields)} fields: {line}")
        rows[fields[1]] = tuple(fields[2:])
    if not rows:
        fail(f"{path} has no pin row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="pin table to write")
    parser.add_argument("--freeze", required=True, help="freeze table of the level")
    args = parser.parse_args()

    design, pins = read_pins(args.def_file)
    lines = ["\t".join(HEADER)]
    lines += [f"{name}\t{direction}\t{layer}\t{side}\t{x:.3f}\t{y:.3f}" for name, direction, layer, side, x, y in pins]
    Path(args.out).write_text("\n".join(lines) + "\n")

    frozen = read_freeze(args.freeze)
    routed = {name: (layer, f"{x:.3f}", f"{y:.3f}") for name, _, layer, _, x, y in pins}
    differences = []
    for name in sorted(set(frozen) | set(routed)):
        if name not in routed:
            differences.append(f"  {name}: in the freeze table only")
        elif name not in frozen:
            differences.append(f"  {name}: in the routed DEF only")
        elif routed[name] != frozen[name]:
            differences.append(f"  {name}: routed {' '.join(routed[name])}, frozen {' '.join(frozen[name])}")
    counts = ", ".join(f"{sum(1 for pin in pins if pin[3] == side)} {side}" for side in SIDES)
    if differences:
        print("\n".join(differences[:20]))
        fail(f"{len(pins)} pins of {design} in {args.out}, {len(differences)} differ from {args.freeze}")
    print(f"pin_table: {len(pins)} pins of {design} ({counts}) in {args.out}, equal to {args.freeze}")


if __name__ == "__main__":
    main()
