#!/usr/bin/env python3
"""Horizontal routing supply and demand of the top's strip at vertical cuts, layer by layer."""

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ("M2", "M4", "M6")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_PINS = {"clk", "ring_clk", "wclk", "rclk"}
SCAN_PINS = re.compile(r"^(scan_|test_mode)")

# by the pins and ports that a net reaches through repeaters, then by the cones of their registers
KINDS = ("clock", "index", "table write", "results", "operand", "queue control", "ring and reset", "crossbar",
         "scan", "other")


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    layers = {}
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        if not re.search(r"^\s*END\s+LIBRARY\b", text, re.M):
            raise InputError(f"{path}: no END LIBRARY, the file is cut short")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if not re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M):
                continue
            layer = {"direction": re.search(r"DIRECTION\s+(\w+)", body)[1]}
            for key in ("PITCH", "WIDTH", "SPACING", "OFFSET"):
                found = re.search(rf"^\s*{key}\s+([-\d.]+)(?:\s+([-\d.]+))?\s*;", body, re.M)
                if found:
                    layer[key.lower()] = float(found[2] or found[1]) if key in ("PITCH", "OFFSET") else float(found[1])
            layers[name] = layer
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            masters[name] = read_macro(path, name, body)
    return layers, masters


def read_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:5]]
            rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
    return rects


def read_macro(path, name, body):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        raise InputError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = {
            "direction": direction[1] if direction else "INPUT",
            "use": use[1] if use else "SIGNAL",
            "rects": read_rects(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    return {
        "width": float(size[1]),
        "height": float(size[2]),
        "class": kind[1] if kind else "CORE",
        "pins": pins,
        "obstructions": read_rects(obstruction[1]) if obstruction else [],
        "sequential": any(pin["use"] == "CLOCK" or name == "CLK" for name, pin in pins.items()),
        "signal_pins": sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")),
    }


def place(master, x, y, orientation, rect):
    """Box of a master's rectangle in die microns, for a DEF place point and orientation."""
    width, height = master["width"], master["height"]
    x1, y1, x2, y2 = rect

    def point(px, py):
        return {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orientation]

    ax, ay = point(x1, y1)
    bx, by = point(x2, y2)
    return tuple(round(value, 6) for value in (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))


# DEF

def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise InputError(f"{path}: no {name} section")
    statements = [statement.strip() for statement in found[2].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found[1]):
        raise InputError(f"{path}: {name} declares {found[1]} and holds {len(statements)}")
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\b", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    tracks = defaultdict(set)
    for start, count, step, layers in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER ([\w ]+?) ;", text, re.M):
        for layer in layers.split():
            tracks[layer].update((int(start) + k * int(step)) / units for k in range(int(count)))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if not found:
            if re.match(r"-\s+\S+\s+\S+", statement) and "UNPLACED" in statement:
                raise InputError(f"{path}: component not placed: {statement.split()[1]}")
            raise InputError(f"{path}: not a placed component: {' '.join(statement.split()[:6])}")
        name, master, _, x, y, orientation = found.groups()
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orientation)

    ports = {}
    for statement in section(text, "PINS", path):
        found = re.match(r"-\s+(\S+)", statement)
        point = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not found:
            raise InputError(f"{path}: not a pin: {' '.join(statement.split()[:6])}")
        if point:
            ports[unescape(found[1])] = int(point[1]) / units

    nets = {}
    for statement in section(text, "NETS", path):
        found = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not found:
            raise InputError(f"{path}: not a net: {' '.join(statement.split()[:6])}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", found[2]):
            continue
        body = found[2].split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip():
            raise InputError(f"{path}: net {found[1]} has connections that are not read: {body.strip()[:80]}")
        nets[unescape(found[1])] = [(unescape(cell), unescape(pin)) for cell, pin in pins]

    special = []
    for statement in section(text, "SPECIALNETS", path):
        wires = re.findall(
            r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s+(\(\s*-?\d+\s+-?\d+\s*\))((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\))*)",
            statement)
        if len(wires) != len(re.findall(r"\b(?:ROUTED|NEW)\s", statement)):
            raise InputError(f"{path}: special net {statement.split()[1]} has wires that are not read")
        for layer, width, start, rest in wires:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", start + rest)
            half = int(width) / 2
            x0, y0 = int(points[0][0]), int(points[0][1])
            for px, py in points[1:]:
                x1 = x0 if px == "*" else int(px)
                y1 = y0 if py == "*" else int(py)
                if x1 == x0:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                special.append((layer,) + tuple(value / units for value in box))
                x0, y0 = x1, y1
        for layer, coordinates in re.findall(r"\+\s+RECT\s+(\w+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", statement):
            values = [int(value) / units for value in re.findall(r"-?\d+", coordinates)]
            special.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                            max(values[0], values[2]), max(values[1], values[3])))
    return {"units": units, "die": die, "tracks": tracks, "components": components, "ports": ports, "nets": nets,
            "special": special}


# guides

def read_guides(path, layers):
    """Boxes of each net on the given layers, in database units, from the router's guide file."""
    boxes = defaultdict(list)
    net = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or inside:
                    raise InputError(f"{path}:{number}: unexpected '('")
                inside = True
            elif words == [")"]:
                if not inside:
                    raise InputError(f"{path}:{number}: unexpected ')'")
                inside, net = False, None
            elif inside:
                if len(words) < 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                    raise InputError(f"{path}:{number}: not a guide box: {line.strip()}")
                if words[4] in layers:
                    boxes[net].append((words[4],) + tuple(int(word) for word in words[:4]))
            elif net is None and len(words) == 1:
                net = unescape(words[0])
            else:
                raise InputError(f"{path}:{number}: not a net name: {line.strip()}")
    if inside or net is not None:
        raise InputError(f"{path}: the last net has no closing ')', the file is cut short")
    if not boxes:
        raise InputError(f"{path}: no guide boxes on {' '.join(layers)}")
    return boxes


def gcell_grid(guides):
    """Step and origin of the global routing cells, as the commonest side and corner of the boxes."""
    sides = Counter()
    for boxes in guides.values():
        for layer, x1, y1, x2, y2 in boxes:
            sides[x2 - x1] += 1
            sides[y2 - y1] += 1
    step = sides.most_common(1)[0][0]
    corners = Counter(x1 % step for boxes in guides.values() for layer, x1, *_ in boxes)
    return step, corners.most_common(1)[0][0]


# cuts

def default_cuts(design, masters, bank_master, slice_master, step):
    die_x1, _, die_x2, _ = design["die"]
    cuts = defaultdict(list)
    banks = sorted((x, master, orientation) for master, x, y, orientation in design["components"].values()
                   if master == bank_master)
    for index, (x, master, orientation) in enumerate(banks):
        width = masters[master]["width"]
        cuts[round(x, 3)].append(f"bank {index} west")
        cuts[round(x + width / 2, 3)].append(f"bank {index} centre")
        cuts[round(x + width, 3)].append(f"bank {index} east")
    slices = sorted(x for master, x, y, orientation in design["components"].values() if master == slice_master)
    for index, x in enumerate(slices):
        cuts[round(x, 3)].append(f"slice {index} west")
        cuts[round(x + masters[slice_master]["width"], 3)].append(f"slice {index} east")
    cuts[round((die_x1 + die_x2) / 2, 3)].append("die centre")
    named = sorted(cuts)
    x = die_x1 + step
    while x < die_x2:
        nearest = min(named, key=lambda cut: abs(cut - x))
        if abs(nearest - x) > 1.0:
            cuts[round(x, 3)] = []
        x += step
    return cuts


# supply

def strip_bounds(design, masters, slice_master):
    tops = [place(masters[master], x, y, orientation, (0, 0, masters[master]["width"], masters[master]["height"]))[3]
            for master, x, y, orientation in design["components"].values() if master == slice_master]
    if not tops:
        raise InputError(f"no {slice_master} instance in the DEF")
    return max(tops), design["die"][3]


def blocking_shapes(design, masters, layer_names, low, high):
    """Shapes on the horizontal layers within the strip, by source."""
    shapes = {layer: [] for layer in layer_names}
    for master_name, x, y, orientation in design["components"].values():
        master = masters[master_name]
        rects = list(master["obstructions"])
        for pin in master["pins"].values():
            rects.extend(pin["rects"])
        source = "macros" if master["class"] == "BLOCK" else "cells"
        for layer, *rect in rects:
            if layer not in shapes:
                continue
            box = place(master, x, y, orientation, rect)
            if box[3] >= low and box[1] <= high:
                shapes[layer].append((source,) + box)
    for layer, *box in design["special"]:
        if layer in shapes and box[3] >= low and box[1] <= high:
            shapes[layer].append(("grid",) + tuple(box))
    return shapes


def signal_cells(design, masters, low, high):
    """Rows of cells with signal pins in the strip: (bottom, top) to sorted (x1, x2) spans."""
    rows = defaultdict(list)
    pins = 0
    length = 0.0
    for master_name, x, y, orientation in design["components"].values():
        master = masters[master_name]
        if master["class"] == "BLOCK" or master["signal_pins"] == 0:
            continue
        box = place(master, x, y, orientation, (0, 0, master["width"], master["height"]))
        if box[3] <= low or box[1] >= high:
            continue
        rows[(box[1], box[3])].append((box[0], box[2]))
        pins += master["signal_pins"]
        length += box[2] - box[0]
    for spans in rows.values():
        spans.sort()
    return rows, pins / length if length else 0.0


def covered_share(spans, x1, x2):
    covered = 0.0
    reach = x1
    start = bisect.bisect_left(spans, (x1 - 10.0,))
    for low, high in spans[start:]:
        if low >= x2:
            break
        low, high = max(low, reach), min(high, x2)
        if high > low:
            covered += high - low
            reach = high
    return covered / (x2 - x1)


def track_rows(tracks, rows):
    """Rows of cells whose height holds each track."""
    found = []
    for y in tracks:
        found.append([row for row in rows if row[0] < y < row[1]])
    return found


def supply_at(x, layer, tracks, shapes, rule, rows, holders, reach, window):
    halo = rule["spacing"] + rule["width"] / 2
    blocked = set()
    lost = {"macros": 0, "grid": 0, "cells": 0}
    for source in ("macros", "grid", "cells"):
        for kind, x1, y1, x2, y2 in shapes:
            if kind != source or x1 > x + reach or x2 < x - reach:
                continue
            first = bisect.bisect_right(tracks, y1 - halo)
            last = bisect.bisect_left(tracks, y2 + halo)
            for index in range(first, last):
                if index not in blocked:
                    blocked.add(index)
                    lost[source] += 1
    access = 0.0
    if layer == "M2":
        shares = {row: covered_share(spans, x - window / 2, x + window / 2) for row, spans in rows.items()}
        for index in range(len(tracks)):
            if index not in blocked:
                access += max((shares[row] for row in holders[index]), default=0.0)
    free = len(tracks) - len(blocked)
    return {"tracks": len(tracks), **lost, "access": round(access), "supply": free - round(access)}


# demand

def net_positions(design, masters, net):
    xs = []
    for cell, pin in design["nets"][net]:
        if cell == "PIN":
            if pin in design["ports"]:
                xs.append(design["ports"][pin])
            continue
        master_name, x, y, orientation = design["components"][cell]
        master = masters[master_name]
        shape = master["pins"].get(pin)
        if shape is None:
            raise InputError(f"{master_name} has no pin {pin} (net {net})")
        if shape["rects"]:
            box = place(master, x, y, orientation, shape["rects"][0][1:])
            xs.append((box[0] + box[2]) / 2)
        else:
            xs.append(x)
    return xs


def classify(design, masters, slice_master, bank_master):
    """Kind of every net, from the slice pins, bank pins and ports that it reaches through repeaters."""
    components = design["components"]
    nets = design["nets"]
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pin_net = {}
    for net, ends in nets.items():
        for end in ends:
            pin_net[end] = net
    for cell, (master_name, *_) in components.items():
        if not REPEATER.match(master_name):
            continue
        joined = [pin_net[(cell, pin)] for pin, shape in masters[master_name]["pins"].items()
                  if shape["use"] not in ("POWER", "GROUND") and (cell, pin) in pin_net]
        for net in joined[1:]:
            parent[root(net)] = root(joined[0])

    ends = defaultdict(set)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        group = root(net)
        for cell, pin in pins:
            if cell == "PIN":
                ends[group].add(("port", pin))
                continue
            master_name = components[cell][0]
            if REPEATER.match(master_name):
                continue
            master = masters[master_name]
            if master["class"] == "BLOCK":
                ends[group].add((master_name, pin))
            else:
                shape = master["pins"][pin]
                ends[group].add(("clock pin" if shape["use"] == "CLOCK" else "cell pin", pin))
                if shape["direction"] == "OUTPUT":
                    drivers[group].append(cell)
                elif shape["direction"] == "INPUT":
                    loads[group].append(cell)

    def direct(group):
        reached = ends[group]
        for source, pin in reached:
            if source == "clock pin" or (source in (slice_master, bank_master, "port") and pin in CLOCK_PINS):
                return "clock"
        slice_pins = [pin for source, pin in reached if source == slice_master]
        bank_pins = [pin for source, pin in reached if source == bank_master]
        ports = [pin for source, pin in reached if source == "port"]
        if any(pin.startswith("ix_") for pin in slice_pins):
            return "index"
        if any(pin.startswith("tw_") for pin in slice_pins):
            return "table write"
        if any(pin.startswith("rs_") for pin in slice_pins) or any(pin.startswith("rf_res_") for pin in ports):
            return "results"
        if any(pin.startswith("rf_opd_") for pin in ports) or any(re.match(r"(wdata|rdata)", pin) for pin in bank_pins):
            return "operand"
        if bank_pins:
            return "queue control"
        if any(re.match(r"(ring_|rst_n)", pin) for pin in slice_pins + ports):
            return "ring and reset"
        return None

    kinds = {}
    for group in set(root(net) for net in nets):
        kind = direct(group)
        if kind:
            kinds[group] = kind

    # The registers that feed the slices' index pins are fed by the crossbar, whose nets reach
    # no slice pin or port, so their fan-in cone up to the next registers takes the kind.
    registers = defaultdict(set)
    for group, kind in kinds.items():
        for cell in drivers[group]:
            if masters[components[cell][0]]["sequential"]:
                registers[kind].add(cell)
    cones = (("index", "crossbar"), ("table write", "table write"), ("results", "results"))
    for bus, kind in cones:
        todo = []
        for cell in registers[bus]:
            master = masters[components[cell][0]]
            for pin, shape in master["pins"].items():
                if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL" and pin not in ("SI", "SE") and (cell, pin) in pin_net:
                    todo.append(root(pin_net[(cell, pin)]))
        seen = set()
        while todo:
            group = todo.pop()
            if group in seen:
                continue
            seen.add(group)
            kinds.setdefault(group, kind)
            for cell in drivers[group]:
                master = masters[components[cell][0]]
                if master["sequential"]:
                    continue
                for pin, shape in master["pins"].items():
                    if shape["direction"] == "INPUT" and (cell, pin) in pin_net:
                        todo.append(root(pin_net[(cell, pin)]))

    # the queue's read data and the operand reach the issue register through the bypass mux
    todo = [group for group, kind in kinds.items() if kind == "operand"]
    while todo:
        group = todo.pop()
        for cell in loads[group]:
            master = masters[components[cell][0]]
            if master["sequential"] or master["class"] == "BLOCK":
                continue
            for pin, shape in master["pins"].items():
                if shape["direction"] == "OUTPUT" and (cell, pin) in pin_net:
                    following = root(pin_net[(cell, pin)])
                    if following not in kinds:
                        kinds[following] = "operand"
                        todo.append(following)

    for group, reached in ends.items():
        if group not in kinds and any((source in ("port", slice_master) and SCAN_PINS.match(pin))
                                      or (source == "cell pin" and pin in ("SI", "SE")) for source, pin in reached):
            kinds[group] = "scan"
    return {net: kinds.get(root(net), "other") for net in nets}


def open_scan_inputs(design, masters):
    connected = {(cell, pin) for pins in design["nets"].values() for cell, pin in pins}
    return sum(1 for cell, (master, *_) in design["components"].items()
               if "SI" in masters[master]["pins"] and (cell, "SI") not in connected)


# report

def percent(demand, supply):
    return float("inf") if supply <= 0 else 100.0 * demand / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the top")
    parser.add_argument("guides", help="guide file of a global route of the same placement")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEFs and the slice's abstract")
    parser.add_argument("--cuts", type=float, nargs="+", help="x of each cut in microns, in place of the default list")
    parser.add_argument("--step", type=float, default=10.0, help="step of the regular cuts in microns (%(default)s)")
    parser.add_argument("--limit", type=float, default=70.0, help="most demand on a layer, in percent of its supply (%(default)s)")
    # The register files leave M4 open for 0.1 um along their pin edge, so a cut there would
    # count tracks that end at the macro.
    parser.add_argument("--reach", type=float, default=0.3,
                        help="a track counts where it is free this far on both sides of the cut, in microns (%(default)s)")
    parser.add_argument("--access-window", type=float, default=5.0,
                        help="width in microns about the cut over which the cells of a row are measured (%(default)s)")
    parser.add_argument("--slice-master", default="lutx_slice")
    parser.add_argument("--bank-master", default="fakeregfile_64x64")
    parser.add_argument("--text", help="plain text tables to write, leaving only the verdict on standard output")
    parser.add_argument("--rst", help="RST list-tables to write")
    args = parser.parse_args()

    try:
        layers, masters = read_lefs(args.lef)
        for layer in LAYERS:
            if layer not in layers or layers[layer]["direction"] != "HORIZONTAL":
                raise InputError(f"{layer} is no horizontal routing layer in the LEFs")
        design = read_def(args.def_file)
        unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
        if unknown:
            raise InputError(f"masters not in the LEFs: {' '.join(unknown[:5])}")
        guides = read_guides(args.guides, LAYERS)

        low, high = strip_bounds(design, masters, args.slice_master)
        if args.cuts:
            cuts = {round(x, 3): [] for x in args.cuts}
        else:
            cuts = default_cuts(design, masters, args.bank_master, args.slice_master, args.step)
        positions = sorted(cuts)

        # supply
        tracks = {}
        for layer in LAYERS:
            found = sorted(y for y in design["tracks"].get(layer, ()) if low <= y <= high)
            if not found:
                rule = layers[layer]
                first = rule.get("offset", 0.0) + rule["pitch"] * max(0, int((low - rule.get("offset", 0.0)) / rule["pitch"]))
                found = [first + k * rule["pitch"] for k in range(int((high - first) / rule["pitch"]) + 1)
                         if low <= first + k * rule["pitch"] <= high]
            tracks[layer] = found
        shapes = blocking_shapes(design, masters, LAYERS, low, high)
        rows, pin_density = signal_cells(design, masters, low, high)
        holders = {layer: track_rows(tracks[layer], rows) for layer in LAYERS}
        supply = {x: {layer: supply_at(x, layer, tracks[layer], shapes[layer], layers[layer], rows, holders[layer],
                                       args.reach, args.access_window)
                      for layer in LAYERS} for x in positions}

        # demand from the netlist
        kinds = classify(design, masters, args.slice_master, args.bank_master)
        crossing = {x: defaultdict(int) for x in positions}
        for net in design["nets"]:
            xs = net_positions(design, masters, net)
            if len(xs) < 2:
                continue
            left, right = min(xs), max(xs)
            first = bisect.bisect_right(positions, left)
            for x in positions[first:bisect.bisect_left(positions, right)]:
                crossing[x][kinds[net]] += 1

        # demand from the router
        # Guide boxes are counted at the edge of the routing cells nearest each cut. A box that
        # only contains the cut is a via or pin access, and a net that changes layer in the cut's
        # own cell would count on both layers.
        step, origin = gcell_grid(guides)
        units = design["units"]
        edges = {x: origin + round((x * units - origin) / step) * step for x in positions}
        by_edge = defaultdict(list)
        for x, edge in edges.items():
            by_edge[edge].append(x)
        edge_list = sorted(by_edge)
        routed = {x: {layer: set() for layer in LAYERS} for x in positions}
        for net, boxes in guides.items():
            for layer, x1, y1, x2, y2 in boxes:
                if y2 <= low * units or y1 >= high * units:
                    continue
                for edge in edge_list[bisect.bisect_right(edge_list, x1):bisect.bisect_left(edge_list, x2)]:
                    for x in by_edge[edge]:
                        routed[x][layer].add(net)
    except (InputError, OSError, KeyError, IndexError, ValueError, AttributeError, TypeError) as error:
        print(f"strip_cuts: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    lines = [
        f"{Path(args.def_file).name} and {Path(args.guides).name}: strip from y = {low:.3f} to {high:.3f} um, {len(positions)} cuts",
        f"supply: tracks free for {args.reach:g} um on both sides of the cut, less those under macros, the supply grid, "
        "the cells' own shapes and M2 pin access",
        f"M2 pin access: every M1 signal pin reaches the router by a V1 onto M2 ({pin_density:.1f} pins per um of cell here), "
        f"so each row gives up the share of its free M2 tracks that such cells cover within {args.access_window / 2:g} um of the cut",
        f"demand: nets with guide boxes on the layer across the edge of the {step / units:g} um routing cells nearest the cut",
        "nets: nets with pins on both sides of the cut, and all: these nets against the supply of the three layers",
        f"limit: {args.limit:g}% of the supply, * over it",
    ]
    scan_open = open_scan_inputs(design, masters)
    if scan_open:
        lines.append(f"scan inputs left open: {scan_open}, so the chains' hops are not counted until they are stitched")
    lines.append("")

    header = f"{'x (um)':>8}  {'cut':<26}{'nets':>6}"
    for layer in LAYERS:
        header += f"  {layer + ' supply':>9}{'demand':>7}{'share':>7}"
    header += f"  {'all':>6}"
    lines.append(header)
    over = defaultdict(list)
    table = []
    for x in positions:
        nets_total = sum(crossing[x].values())
        row = [f"{x:.3f}", ", ".join(cuts[x]), nets_total]
        text = f"{x:8.3f}  {', '.join(cuts[x]):<26}{nets_total:6d}"
        for layer in LAYERS:
            available = supply[x][layer]["supply"]
            demand = len(routed[x][layer])
            ratio = percent(demand, available)
            flag = ratio > args.limit
            if flag:
                over[x].append(layer)
            shown = "-" if ratio == float("inf") else f"{ratio:.0f}%"
            text += f"  {available:9d}{demand:7d}{shown + ('*' if flag else ''):>7}"
            row += [available, demand, shown, flag]
        total = sum(supply[x][layer]["supply"] for layer in LAYERS)
        ratio = percent(nets_total, total)
        flag = ratio > args.limit
        if flag:
            over[x].append("all")
        shown = "-" if ratio == float("inf") else f"{ratio:.0f}%"
        text += f"  {shown + ('*' if flag else ''):>6}"
        row += [shown, flag]
        table.append(row)
        lines.append(text)

    lines.append("")
    header = f"{'x (um)':>8} "
    for layer in LAYERS:
        header += f" | {layer:<2} {'tracks':>6}{'macros':>7}{'grid':>6}{'cells':>6}{'access':>7}{'supply':>7}"
    lines.append(header)
    for x in positions:
        text = f"{x:8.3f} "
        for layer in LAYERS:
            figures = supply[x][layer]
            text += f" |    {figures['tracks']:6d}{figures['macros']:7d}{figures['grid']:6d}{figures['cells']:6d}" \
                    f"{figures['access']:7d}{figures['supply']:7d}"
        lines.append(text)

    lines.append("")
    lines.append(f"{'x (um)':>8}" + "".join(f"{kind:>15}" for kind in KINDS))
    for x in positions:
        lines.append(f"{x:8.3f}" + "".join(f"{crossing[x][kind]:15d}" for kind in KINDS))

    lines.append("")
    if over:
        verdict = f"over the limit at {len(over)} of {len(positions)} cuts: " + \
            ", ".join(f"{x:.3f} ({' '.join(layers)})" for x, layers in over.items())
    else:
        verdict = f"every cut within {args.limit:g}% on every layer"
    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    if args.text:
        Path(args.text).write_text(report)
        print(verdict)
    else:
        sys.stdout.write(report)

    if args.rst:
        def cell(value, flag=False):
            return f"**{value}**" if flag else str(value)

        rst = [".. list-table:: Horizontal tracks and demand at the cuts of the strip", "   :header-rows: 1", ""]
        rst.append("   * - x (um)\n     - Cut\n     - Nets")
        for layer in LAYERS:
            rst.append(f"     - {layer} supply\n     - {layer} demand\n     - {layer} share")
        rst.append("     - All layers")
        for row in table:
            rst.append(f"   * - {row[0]}\n     -{' ' + row[1] if row[1] else ''}\n     - {row[2]:,}")
            for index in range(len(LAYERS)):
                available, demand, shown, flag = row[3 + 4 * index:7 + 4 * index]
                rst.append(f"     - {available:,}\n     - {demand:,}\n     - {cell(shown, flag)}")
            rst.append(f"     - {cell(row[-2], row[-1])}")
        rst += ["", ".. list-table:: Nets across the cuts by kind", "   :header-rows: 1", ""]
        rst.append("   * - x (um)\n" + "\n".join(f"     - {kind.capitalize()}" for kind in KINDS))
        for x in positions:
            rst.append(f"   * - {x:.3f}\n" + "\n".join(f"     - {crossing[x][kind]:,}" for kind in KINDS))
        Path(args.rst).write_text("\n".join(rst) + "\n")

    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
