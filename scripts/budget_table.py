#!/usr/bin/env python3
"""Writes the port budgets of a level, one row a port, mode and clock, from the constraints that
the layout tool wrote for each mode on the routed level."""

import argparse
import re
import sys
from pathlib import Path

HEADER = ("port", "direction", "mode", "kind", "clock", "min_ps", "max_ps", "held", "driver", "load_ff")
PORTS = r"\[get_ports \{([^}]+)\}\]"
DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{[^}]+\}\])? " + PORTS + "$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period [\d.]+ (?:-waveform \{[^}]*\} )?" + PORTS + "$")
CASE = re.compile(r"^set_case_analysis ([01]) " + PORTS + "$")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*" + PORTS + "$")
LOAD = re.compile(r"^set_load -pin_load ([\d.]+) " + PORTS + "$")
BOUND = re.compile(r"^set_max_delay (?:-ignore_clock_latency )?-from (.*?) (?:-through .*? )?-to (\S+ \{\S+\}\]) (-?[\d.]+)$")


def fail(message):
    sys.exit(f"budget_table: {message}")


def read_lef_pins(path):
    text = Path(path).read_text()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        if not direction:
            fail(f"pin {name} of {path} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        fail(f"{path} has no signal pin")
    return pins


def read_constraints(path, pins):
    delays = {}
    clocks, held, drivers, loads, bounds = {}, {}, {}, {}, {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            found = DELAY.match(line)
            if not found:
                fail(f"{path}:{number}: unread delay: {line[:120]}")
            side, value, clock, bound, names = found.groups()
            for name in names.split():
                delays.setdefault((name, clock), {"side": side})[bound] = float(value)
        elif command == "create_clock":
            found = CLOCK.match(line)
            if not found:
                fail(f"{path}:{number}: unread clock: {line[:120]}")
            clocks[found.group(2)] = found.group(1)
        elif command == "set_case_analysis" and "get_ports" in line:
            found = CASE.match(line)
            if not found:
                fail(f"{path}:{number}: unread case analysis: {line[:120]}")
            for name in found.group(2).split():
                held[name] = found.group(1)
        elif command == "set_driving_cell":
            found = DRIVER.match(line)
            if not found:
                fail(f"{path}:{number}: unread driving cell: {line[:120]}")
            for name in found.group(2).split():
                drivers[name] = found.group(1)
        elif command == "set_max_delay" and re.search(r"-from (\[list )?\[get_ports", line):
            found = BOUND.match(line)
            if not found:
                fail(f"{path}:{number}: unread bound: {line[:120]}")
            clock = re.fullmatch(r"\[get_clocks \{(\S+)\}\]", found.group(2))
            for name in " ".join(re.findall(PORTS, found.group(1))).split():
                bounds[name] = (clock.group(1) if clock else "", found.group(3))
        elif command == "set_load" and "get_ports" in line:
            found = LOAD.match(line)
            if not found:
                fail(f"{path}:{number}: unread load: {line[:120]}")
            for name in found.group(2).split():
                loads[name] = found.group(1)

    for name in [*delays, *clocks, *held, *drivers, *loads, *bounds]:
        port = name[0] if isinstance(name, tuple) else name
        if port not in pins:
            fail(f"{path} names {port}, which the abstract does not have")
    return delays, clocks, held, drivers, loads, bounds


def mode_rows(mode, path, pins):
    delays, clocks, held, drivers, loads, bounds = read_constraints(path, pins)
    rows = []
    for port, direction in pins.items():
        driver = drivers.get(port, "") if direction == "input" else ""
        load = loads.get(port, "") if direction == "output" else ""
        if port in clocks:
            rows.append((port, direction, mode, "clock", clocks[port], "", "", "", driver, load))
            continue
        if port in held:
            rows.append((port, direction, mode, "held", "", "", "", held[port], driver, load))
            continue
        timed = sorted(clock for name, clock in delays if name == port)
        if port in bounds:
            clock, bound = bounds[port]
            rows.append((port, direction, mode, "bound", clock, "", f"{float(bound):g}", "", driver, load))
        if not timed and port not in bounds:
            rows.append((port, direction, mode, "free", "", "", "", "", driver, load))
        for clock in timed:
            delay = delays[(port, clock)]
            if delay["side"] != direction:
                fail(f"{path}: {delay['side']} delay on the {direction} {port}")
            if "min" not in delay or "max" not in delay:
                fail(f"{path}: {port} on {clock} lacks a minimum or a maximum")
            rows.append((port, direction, mode, "data", clock, f"{delay['min']:g}", f"{delay['max']:g}", "", driver, load))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the level, for its ports")
    parser.add_argument("--mode", required=True, action="append", help="MODE=SDC written for that mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    rows = []
    for entry in args.mode:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"give a mode as MODE=SDC, not {entry}")
        rows += mode_rows(mode, path, pins)

    lines = ["\t".join(HEADER)] + ["\t".join(row) for row in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    kinds = {}
    for row in rows:
        kinds[row[3]] = kinds.get(row[3], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"budget_table: {len(pins)} ports in {len(args.mode)} modes, {len(rows)} rows ({summary}) in {args.out}")
    if "free" in kinds:
        fail(f"{kinds['free']} rows of {args.out} have neither a budget, a clock nor a held value")


if __name__ == "__main__":
    main()
