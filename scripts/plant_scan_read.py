"""Plants a functional read of a scan input in a copy of a stitched netlist: the register behind an
output port takes the OR of its data input and its own scan input as data."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^ (\S+) +(\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True, help="output port whose register takes the fault")
    parser.add_argument("--cell", required=True, help="two-input OR cell with pins A, B and Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    drivers = {}
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, match)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name

    # back from the port through buffers and inverters to the register
    net = args.output
    register = None
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            break
        master, pins, _ = cells[name]
        if "SI" in pins and "D" in pins:
            register = name
            break
        if not PASSING.match(master) or "A" not in pins:
            break
        net = pins["A"]
    if register is None:
        sys.exit(f"plant: no scan flop drives {args.output} through buffers and inverters")

    master, pins, match = cells[register]
    data, scan = pins["D"], pins["SI"]
    if not scan:
        sys.exit(f"plant: the scan input of {register} is open")
    body = match.group(3)
    planted_body = re.sub(r"\.D\(\s*" + re.escape(data) + r"\s*\)", ".D(planted_scan_read)", body, count=1)
    gate = f" {args.cell} planted_scan_or (.A({data}),\n    .B({scan}),\n    .Y(planted_scan_read));\n"
    cell_text = f" {master} {register} ({planted_body});\n"
    planted = text[:match.start()] + gate + cell_text.rstrip("\n") + text[match.end():]
    planted = re.sub(r"^( wire [^;]+;)$", r"\1\n wire planted_scan_read;", planted, count=1, flags=re.M)
    if planted.count("planted_scan_read") != 3:
        sys.exit("plant: the netlist did not take the planted gate")
    Path(args.out).write_text(planted)
    print(f"{register}: D is {data} or its scan input {scan}")


if __name__ == "__main__":
    main()
