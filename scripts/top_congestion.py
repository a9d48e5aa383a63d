#!/usr/bin/env python3
"""Map and column profile of the crowded gcells in a global route's congestion report.

Each gcell of the report is drawn at its place on the die, from yellow (just over capacity) to
red (twice or more), over the outlines of the macros in the DEF. The profile sums the tracks
over capacity in columns across the die.
"""
import argparse
import re
import struct
import zlib

import numpy as np

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_report(path):
    cells = []
    for match in VIOLATION.finditer(open(path).read()):
        kind = match.group(1)
        capacity, usage, over = map(int, match.group(2, 3, 4))
        x1, y1, x2, y2 = map(float, match.group(5, 6, 7, 8))
        cells.append((kind, capacity, usage, over, x1, y1, x2, y2))
    return cells


def read_macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {"lutx_slice": (109.296, 194.4), "fakeregfile_64x64": (8.36, 28.0)}
    boxes = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y in re.findall(r"^\s*- \S+ (lutx_slice|fakeregfile_64x64) .*?\( (-?\d+) (-?\d+) \)", section, re.M):
        width, height = sizes[master]
        boxes.append((int(x) / units, int(y) / units, width, height))
    return die, boxes


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--column", type=float, default=10.0, help="width of a profile column in microns")
    args = parser.parse_args()

    cells = read_report(args.report)
    (die_x1, die_y1, die_x2, die_y2), boxes = read_macros(args.def_file)

    columns = int(np.ceil((die_x2 - die_x1) / args.column))
    profile = np.zeros((columns, 2), dtype=int)
    for kind, capacity, usage, over, x1, y1, x2, y2 in cells:
        column = min(columns - 1, int(((x1 + x2) / 2 - die_x1) / args.column))
        profile[column, 0 if kind == "Horizontal" else 1] += over
    print(f"{len(cells)} crowded gcells, {profile.sum()} tracks over capacity")
    print(f"{'x from (um)':>12} {'horizontal':>11} {'vertical':>9}")
    for column in range(columns):
        if profile[column].any():
            print(f"{die_x1 + column * args.column:12.0f} {profile[column, 0]:11d} {profile[column, 1]:9d}")

    if args.image:
        scale = args.scale
        width, height = int((die_x2 - die_x1) * scale) + 1, int((die_y2 - die_y1) * scale) + 1
        rgb = np.full((height, width, 3), 24, dtype=np.uint8)

        def pixels(x1, y1, x2, y2):
            return (slice(max(0, int((die_y2 - y2) * scale)), int((die_y2 - y1) * scale) + 1),
                    slice(max(0, int((x1 - die_x1) * scale)), int((x2 - die_x1) * scale) + 1))

        for x, y, w, h in boxes:
            rows, cols = pixels(x, y, x + w, y + h)
            rgb[rows, cols] = 56
        for kind, capacity, usage, over, x1, y1, x2, y2 in cells:
            ratio = usage / max(capacity, 1)
            heat = min(1.0, max(0.0, ratio - 1.0))
            rows, cols = pixels(x1, y1, x2, y2)
            current = rgb[rows, cols].astype(int)
            colour = np.array([255, int(230 * (1 - heat)), 0])
            rgb[rows, cols] = np.maximum(current, colour)
        for x, y, w, h in boxes:
            rows, cols = pixels(x, y, x + w, y + h)
            rgb[rows.start, cols] = rgb[rows.stop - 1, cols] = 160
            rgb[rows, cols.start] = rgb[rows, cols.stop - 1] = 160
        write_png(args.image, rgb)


if __name__ == "__main__":
    main()
