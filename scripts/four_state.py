#!/usr/bin/env python3
"""Simulates a level in four states from unknown registers through both resets, and reports every
control output that is unknown after the resets have ended."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

from scan_shift import BUFFER, FLOP, INVERTER, CheckError, Design, kit_models, model_ports, read_netlists, rewire, run_simulator

HARNESS = Path(__file__).resolve().parent.parent / "tests" / "four_state"
LEVELS = {
    "top": ("lutx_top", ["sq_op_ready", "rf_opd_ready", "rf_res_valid", "ring_out"]),
    "slice": ("lutx_slice", ["rs_valid", "ring_out"]),
}

UNKNOWN = re.compile(r"^UNKNOWN (\w+) (\S+) in the cycle after (\w+) edge (\d+) \(release edge (\d+) \+ (\d+)\) at (\d+) ps\s*$", re.M)
COUNT = re.compile(r"^UNKNOWN_COUNT (\w+) (\d+)\s*$", re.M)
SUMMARY = re.compile(r"^FOUR_STATE checked (\d+) clk cycles and (\d+) ring_clk cycles after the resets, "
                     r"(\d+) beats, (\d+) unknown outputs, (\d+) stalls\s*$", re.M)


def run(args, design_files, work):
    """Returns the report and whether the level passed."""
    module, ports = LEVELS[args.level]
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models(args.platform, work / "cells")
    harness = HARNESS / f"four_state_{args.level}.sv"
    if not harness.is_file():
        raise CheckError(f"no harness {harness}")
    files = models + [Path(path) for path in design_files] + [Path(path) for path in args.models] + [harness]
    code, text, log = run_simulator(args.simulator, f"four_state_{args.level}", files, work, "simulation")

    lines = [f"level {module}, design {' '.join(str(path) for path in design_files)}", f"log {log}", ""]
    problems = []
    summary = SUMMARY.search(text)
    if code != 0:
        problems.append(f"the simulator exited with code {code}")
    if not summary:
        problems.append("the harness did not reach its end")
        clk_cycles = ring_cycles = beats = reported = stalls = 0
    else:
        clk_cycles, ring_cycles, beats, reported, stalls = (int(value) for value in summary.groups())
    unknown = {match[0]: match for match in UNKNOWN.findall(text)}
    counts = {port: int(count) for port, count in COUNT.findall(text)}
    if summary and (reported != len(unknown) or set(counts) != set(unknown)):
        problems.append("the harness's count of unknown outputs does not match its lines")
    if summary and beats == 0:
        problems.append("no beat was seen, so the outputs were not checked in operation")
    if stalls:
        problems.append(f"{stalls} offers were never taken")
    strange = set(unknown) - set(ports)
    if strange:
        problems.append(f"unknown report on ports that are not checked: {', '.join(sorted(strange))}")

    lines.append(f"checked {clk_cycles} clk cycles and {ring_cycles} ring_clk cycles after the resets, {beats} beats")
    lines.append("")
    lines.append(f"{'output':<14} {'first unknown':<38} cycles unknown")
    for port in ports:
        if port in unknown:
            _, value, clock, edge, release, offset, time = unknown[port]
            first = f"{value} after {clock} edge {edge} (release + {offset}), {int(time) / 1000:.3f} ns"
            lines.append(f"{port:<14} {first:<38} {counts.get(port, '?')}")
        else:
            lines.append(f"{port:<14} {'never' if summary else 'not checked':<38} 0")
    lines.extend([""] + problems)
    ok = not problems and not unknown
    lines.append(f"four-state after reset: {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n", ok, set(unknown)


# planted fault

def verilog_name(module, net):
    base = re.sub(r"\[\d+\]$", "", net)
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or (base in module.ranges and re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", net)):
        return net
    return f"\\{net} "


def plant_in_rtl(files, folder, register):
    """Copies of RTL files in which the register that drives an output only keeps its value, so
    it leaves neither its reset nor its unknown start."""
    planted, changed = [], 0
    for path in files:
        text = Path(path).read_text()
        text, count = re.subn(rf"\b{register}\s*<=\s*[^;]+;", f"{register} <= {register};", text)
        if count:
            path = folder / Path(path).name
            path.write_text(text)
            changed += count
        planted.append(path)
    return planted, changed


def plant_in_netlist(args, files, folder, port):
    """Copies of netlists in which the flop that drives a port takes its own output as data."""
    module_name = LEVELS[args.level][0]
    owner = next((path for path in files if re.search(rf"^\s*module\s+{module_name}\b", Path(path).read_text(), re.M)), None)
    if owner is None:
        raise CheckError(f"planted fault: no netlist defines {module_name}")
    models = kit_models(args.platform, folder / "cells")
    design = Design(read_netlists(files), model_ports(models + [Path(path) for path in args.models]), module_name)
    net = port
    while True:
        driver = design.driver(module_name, net)
        if driver is None or driver[0] == "port":
            raise CheckError(f"planted fault: no flop found behind {port}")
        instance, pin = driver
        cell = design.modules[module_name].instances[instance].cell
        if FLOP.match(cell):
            break
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            raise CheckError(f"planted fault: {port} is driven through {cell} {instance}")
        net = design.connection(module_name, instance, "A")
    output = design.connection(module_name, instance, pin)
    copy = folder / Path(owner).name
    copy.write_text(rewire(Path(owner).read_text(), instance, "D", verilog_name(design.modules[module_name], output)))
    return [copy if path == owner else Path(path) for path in files], instance


def self_test(args):
    work = Path(args.work) / "self_test"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    port = LEVELS[args.level][1][0]
    lines = []

    text, clean, _ = run(args, args.design, work / "clean")
    (work / "clean" / "report.txt").write_text(text)
    lines.append(f"clean input: {'PASS' if clean else 'FAIL'} (expected PASS)")

    folder = work / "fault"
    folder.mkdir()
    planted, changed = plant_in_rtl(args.design, folder, port)
    if changed:
        title = f"{changed} assignments to {port} made to keep its value"
    else:
        planted, flop = plant_in_netlist(args, args.design, folder, port)
        title = f"flop {flop} behind {port} fed from its own output"
    text, passed, unknown = run(args, planted, folder / "run")
    (folder / "report.txt").write_text(text)
    caught = not passed and port in unknown
    lines.append(f"fault, {title}: {'caught' if caught else 'MISSED'} (unknown outputs {sorted(unknown) or 'none'}, expected {port})")
    ok = clean and caught
    lines.append(f"four-state self-test: {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n", ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, or the level's netlist and those of its blocks")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="platform folder with verilog/stdcell")
    parser.add_argument("--simulator", required=True,
                        help="shell command that simulates the file list in $SIM_FILES with the top $SIM_TOP")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--self-test", action="store_true", help="plant a fault in a copy of the design and expect it to fail")
    args = parser.parse_args()
    try:
        if not args.platform:
            raise CheckError("no platform folder: give --platform or PLATFORM_DIR")
        missing = [path for path in args.design + args.models if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        if args.self_test:
            text, ok = self_test(args)
        else:
            text, ok, _ = run(args, args.design, Path(args.work))
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        text, ok = f"four-state after reset: FAIL\n{type(error).__name__}: {error}\n", False
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
