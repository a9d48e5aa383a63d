#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import gzip
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SLICE_MAX_LAYER = "M6"
TOP_MAX_LAYER = "M7"


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block, re.M):
        components.append((name, master, status, float(x) / units, float(y) / units, orient))
    unplaced = len(re.findall(r"^\s*- \S+ \S+ ;", block, re.M)) + len(re.findall(r"\+ UNPLACED", block))
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in block.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            pins[name] = None
            continue
        pins[name] = (layer[1], float(place[1]) / units, float(place[2]) / units)
    return dict(die=die, components=components, unplaced=unplaced, pins=pins)


class Checker:
    def __init__(self, label):
        self.label = label
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"pass  {self.label}: {name}")
        else:
            self.failed += 1
            print(f"FAIL  {self.label}: {name}  {detail}")


def edge_of(pin, die, tolerance=0.5):
    _, x, y = pin
    x0, y0, x1, y1 = die
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def max_signal_layer(scripts):
    """The last signal layer range that the placement's scripts set, read in the order given."""
    found = []
    for script in scripts:
        found += re.findall(r"set_routing_layers\s+-signal\s+\S+-(M\d)", Path(script).read_text())
    return found[-1] if found else None


def check_common(check, design, sizes, place_script, max_layer):
    check.item("every instance placed", design["unplaced"] == 0, f"{design['unplaced']} unplaced")
    found = max_signal_layer(place_script)
    check.item(f"signal routing up to {max_layer}", found == max_layer, f"the flow sets {found}")
    flops = [c for c in design["components"] if re.match(r"DFF", c[1])]
    check.item("every flop is a scan flop", not flops, f"{len(flops)} plain flops, first {flops[0][0] if flops else ''}")
    unknown = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    check.item("every master has a LEF size", not unknown, " ".join(unknown[:5]))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_slice(check, design, sizes, args):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.item("outline is the frozen one", abs(width - args.width) < 0.001 and abs(height - args.height) < 0.001,
               f"{width:.3f} x {height:.3f}")

    macros = sorted((c for c in design["components"] if c[1] == "fakeram7_64x256"), key=lambda c: c[0])
    check.item("four overflow-queue macros", len(macros) == 4, f"{len(macros)} found")
    if macros:
        mw, mh = sizes["fakeram7_64x256"]
        check.item("macros fixed in R0, pins facing west", all(c[2] == "FIXED" and c[5] == "N" for c in macros),
                   " ".join(f"{c[0]}:{c[2]}:{c[5]}" for c in macros))
        check.item("macros in one column on the east edge", len({c[3] for c in macros}) == 1 and x1 - (macros[0][3] + mw) < 2.5,
                   f"x {sorted({c[3] for c in macros})}")
        check.item("vector 0 to 3 from north to south", [c[4] for c in macros] == sorted((c[4] for c in macros), reverse=True))
        halo = args.halo
        boxes = [(c[3] - halo, c[4] - halo, c[3] + mw + halo, c[4] + mh + halo) for c in macros]
        crowded = [c[0] for c in design["components"] if c[1] in sizes and c[1] != "fakeram7_64x256"
                   and any(overlaps((c[3], c[4], c[3] + sizes[c[1]][0], c[4] + sizes[c[1]][1]), box) for box in boxes)]
        check.item(f"no cell within {halo} um of a macro", not crowded, f"{len(crowded)} cells, first {crowded[:3]}")

    sides = {name: edge_of(pin, design["die"]) for name, pin in design["pins"].items() if pin}
    check.item("every signal pin placed", all(design["pins"].values()), "")
    check.item("every signal pin on the north edge", all(side == "north" for side in sides.values()),
               " ".join(f"{n}:{s}" for n, s in sides.items() if s != "north")[:200])
    layers = {pin[0] for pin in design["pins"].values() if pin}
    check.item("pins on M3 and M5 only", layers <= {"M3", "M5"}, str(sorted(layers)))
    ring_in = [pin[1] for name, pin in design["pins"].items() if pin and name.startswith("ring_in")]
    ring_out = [pin[1] for name, pin in design["pins"].items() if pin and name.startswith("ring_out")]
    check.item("ring_in near the west corner", ring_in and max(ring_in) < x0 + 0.1 * width, f"{ring_in[:3]}")
    check.item("ring_out near the east corner", ring_out and min(ring_out) > x1 - 0.1 * width, f"{ring_out[:3]}")

    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"] if c[1] in sizes)
    core = (width - 2 * args.margin) * (height - 2 * args.margin)
    utilization = 100 * cell_area / core
    check.item(f"utilization of cells and macros {utilization:.1f}% within {args.utilization[0]} to {args.utilization[1]}%",
               args.utilization[0] <= utilization <= args.utilization[1])


def check_top(check, design, sizes, args):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.item(f"outline {width:.1f} x {height:.1f} um, about 2:1", 1.6 <= width / height <= 2.2, f"{width / height:.2f}")

    slices = sorted((c for c in design["components"] if c[1] == "lutx_slice"), key=lambda c: c[3])
    check.item("four slices", len(slices) == 4, f"{len(slices)} found")
    if len(slices) == 4:
        sw, sh = sizes["lutx_slice"]
        check.item("slices named u_slice_0 to u_slice_3 from west to east",
                   [c[0] for c in slices] == [f"u_slice_{index}" for index in range(4)], str([c[0] for c in slices]))
        check.item("slices fixed in R0", all(c[2] == "FIXED" and c[5] == "N" for c in slices))
        check.item("slices in one row", len({c[4] for c in slices}) == 1)
        channels = [b[3] - (a[3] + sw) for a, b in zip(slices, slices[1:])]
        check.item("channels between slices at most 10 um", all(0 <= gap <= 10.0 for gap in channels), str(channels))
        ends = [slices[0][3] - x0, x1 - (slices[-1][3] + sw)]
        check.item("at least 5 um of top area at each end", min(ends) >= 5.0, str(ends))
        strip = y1 - (slices[0][4] + sh)
        check.item(f"top strip {strip:.1f} um above the slices", strip >= 60.0)

    queue = sorted((c for c in design["components"] if c[1] == "fakeregfile_64x64"), key=lambda c: c[3])
    check.item("sixteen operand-queue macros", len(queue) == 16, f"{len(queue)} found")
    if len(queue) == 16:
        check.item("operand-queue macros in one row", len({c[4] for c in queue}) == 1)
        check.item("western eight mirrored, eastern eight in R0", [c[5] for c in queue] == ["FN"] * 8 + ["N"] * 8,
                   str([c[5] for c in queue]))
        centre = (x0 + x1) / 2
        qw = sizes["fakeregfile_64x64"][0]
        check.item("operand queue about the die centre", abs((queue[0][3] + queue[-1][3] + qw) / 2 - centre) < 10.0)

    pins = {name: pin for name, pin in design["pins"].items() if pin}
    check.item("every signal pin placed", len(pins) == len(design["pins"]))
    wanted = [("rf_", "north"), ("clk", "north"), ("sq_", "west"), ("ring_in", "west"), ("ring_clk", "west"),
              ("ring_rst_n", "west"), ("rst_n", "west"), ("scan_in", "west"), ("scan_en", "west"), ("test_mode", "west"),
              ("ring_out", "east"), ("scan_out", "east")]
    for prefix, side in wanted:
        named = [name for name in pins if name == prefix or name.startswith(prefix + "[") or (prefix.endswith("_") and name.startswith(prefix))]
        wrong = [name for name in named if edge_of(pins[name], design["die"]) != side]
        check.item(f"{prefix}* on the {side} edge", named and not wrong, f"{len(named)} pins, {wrong[:3]}")
    opd = [pins[name][0] for name in pins if name.startswith("rf_opd_data")]
    check.item("operand pins on M7", opd and set(opd) == {"M7"}, str(sorted(set(opd))))
    if len(slices) == 4:
        sw = sizes["lutx_slice"][0]
        misplaced = []
        for name, pin in pins.items():
            found = re.fullmatch(r"rf_res_data\[(\d+)\]", name)
            if found:
                index = int(found[1]) % 1024 // 256
                left = slices[index][3]
                # 1,024 pins two M5 tracks apart need about 120 um, so a quarter may reach into the channel beside its slice
                if pin[0] != "M5" or not left - args.channel <= pin[1] <= left + sw + args.channel:
                    misplaced.append(name)
        check.item(f"each slice's result pins on M5 above it, or within {args.channel} um of it", not misplaced,
                   f"{len(misplaced)}, first {misplaced[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--place-script", nargs="+", required=True,
                        help="the placement's script and the scripts that it sources, in that order")
    parser.add_argument("--width", type=float, default=109.296)
    parser.add_argument("--height", type=float, default=194.4)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--halo", type=float, default=0.5)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--utilization", type=float, nargs=2, default=[55.0, 75.0])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    check = Checker(args.level)
    check_common(check, design, sizes, args.place_script, SLICE_MAX_LAYER if args.level == "slice" else TOP_MAX_LAYER)
    if args.level == "slice":
        check_slice(check, design, sizes, args)
    else:
        check_top(check, design, sizes, args)
    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
