#!/usr/bin/env python3
"""Writes the note, the manifest and the checksums of a hand-off folder."""

import argparse
import fnmatch
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("lutx_top", "lutx_slice")
CORNERS = (("ss", "SS, 0.63 V, 100 C"), ("tt", "TT, 0.70 V, 25 C"), ("ff", "FF, 0.77 V, 0 C"))

# contents of each file by name, with LEVEL for the level of its folder
CONTENTS = (
    ("lutx_top/lutx_top.gds", "routed layout with the slices' layout and the kit's cells merged in"),
    ("lutx_top/lutx_top.v", "routed netlist without fillers, taps and decaps, the slices as instances"),
    ("lutx_slice/lutx_slice.lef", "abstract as the top places it, with the signal pins, the supply pins and the obstructions"),
    ("LEVEL/LEVEL.gds", "routed layout"),
    ("LEVEL/LEVEL.def", "routed layout in DEF"),
    ("LEVEL/LEVEL.lef", "abstract with the signal pins, the supply pins and the obstructions"),
    ("LEVEL/LEVEL_ss.lib", "timing view at SS, written in a session of its own"),
    ("LEVEL/LEVEL_tt.lib", "timing view at TT, written in a session of its own"),
    ("LEVEL/LEVEL_ff.lib", "timing view at FF, written in a session of its own"),
    ("LEVEL/LEVEL.v", "routed netlist without fillers, taps and decaps"),
    ("LEVEL/LEVEL.spef", "parasitics of the routed level, one extraction for every corner"),
    ("LEVEL/LEVEL.func.sdc", "constraints of the functional mode, written out on the routed level"),
    ("LEVEL/LEVEL.shift.sdc", "constraints of the shift mode, written out on the routed level"),
    ("LEVEL/LEVEL.pins.tsv", "signal pins in order along each edge, checked equal to the freeze table"),
    ("LEVEL/LEVEL.budgets.tsv", "port budgets by port, mode and clock, from the constraints of each mode"),
    ("LEVEL/LEVEL.chains.tsv", "scan chains, each element in order"),
    ("LEVEL/LEVEL.floorplan.tsv", "freeze table of the outline, the signal pins and the macro places"),
    ("LEVEL/LEVEL.clock_ss.txt", "clock insertion delay at SS, flat across both levels"),
    ("LEVEL/LEVEL.clock_ff.txt", "clock insertion delay at FF, flat across both levels"),
    ("LEVEL/LEVEL.bumps.toml", "feed points under the bumps that the drop analysis assumes"),
    ("integration.rst", "integration notes"),
    ("budgets.rst", "derivation of the slice's outline, pins and port budgets"),
    ("bench/workload.log", "log of the testbench's workload run"),
    ("bench/report.json", "report of the sign-off's bench check on the RTL"),
    ("README.rst", "this note"),
)


def fail(message):
    sys.exit(f"handoff_note: {message}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def describe(relative):
    for pattern, text in CONTENTS:
        for level in LEVELS:
            if fnmatch.fnmatch(relative, pattern.replace("LEVEL", level)):
                return text
    fail(f"no contents known for {relative}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def literal(lines):
    return ["::", ""] + [f"    {line}" for line in lines] + [""]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule, ""]


def bench_lines(bench, workload, folder):
    report_path = bench / "report.json"
    log_path = bench / "bench" / f"run.{workload}.log"
    if not report_path.exists() or not log_path.exists():
        fail(f"{bench} holds no report.json or no log of the run {workload}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("bench", {})
    if check.get("status") != "pass":
        fail(f"the bench check of {report_path} did not pass: {check.get('status')}")
    run = [item for item in check.get("items", []) if item.get("name") == f"run/{workload}"]
    if len(run) != 1 or run[0].get("status") != "pass":
        fail(f"{report_path} has no passing item run/{workload}")

    lines = log_path.read_text().splitlines()
    kept = [line for line in lines
            if line.startswith("FIGURE ") or "checked for latency" in line or line.startswith("lutx_tb: ") or line == "BENCH PASS"]
    figures = {line.split()[1]: line.split()[2] for line in kept if line.startswith("FIGURE ") and len(line.split()) == 3}
    if "result_bits_per_cycle" not in figures or not any("checked for latency" in line for line in kept):
        fail(f"{log_path} lacks the throughput figure or the count of beats checked for latency")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{log_path} lacks BENCH PASS or holds BENCH FAIL")

    (folder / "bench").mkdir()
    shutil.copyfile(log_path, folder / "bench" / "workload.log")
    shutil.copyfile(report_path, folder / "bench" / "report.json")
    return report, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--bench", required=True, help="output folder of the sign-off's bench run")
    parser.add_argument("--workload", default="test=workload", help="name of the workload run")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--clock-reports", nargs="+", required=True)
    parser.add_argument("--pin-tables", nargs="+", required=True, help="pin tables written from the routed DEFs")
    parser.add_argument("--pin-self-test", required=True, help="output of the pin table check on the planted DEF")
    args = parser.parse_args()

    folder = Path(args.folder)
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    built = commit + ("-dirty" if changed else "")
    report, bench = bench_lines(Path(args.bench), args.workload, folder)

    pending = [line for line in Path(args.pending).read_text().splitlines() if line.strip() and not line.startswith("#")]
    clocks = []
    for path in args.clock_reports:
        text = Path(path).read_text().splitlines()
        if not any(line.split()[1:3] == ["all", "registers"] for line in text):
            fail(f"{path} holds no table of the clocks")
        clocks += text + [""]

    note = ["Hand-off of lutx_top", "====================", ""]
    opening = (f"``lutx_top`` with its four instances of ``lutx_slice``, built or found up to date by ``make handoff`` "
               f"at commit {commit}.")
    if changed:
        opening += " The checkout had uncommitted changes to tracked files, so the files do not belong to that commit alone."
    opening += " The integration notes are in ``integration.rst`` and the slice budgets are derived in ``budgets.rst``."
    note += [opening, ""]

    note += ["Pin tables", "----------", ""]
    counts = []
    for path in args.pin_tables:
        rows = Path(path).read_text().splitlines()
        if not rows or not rows[0].startswith("pin\t"):
            fail(f"{path} is no pin table")
        counts.append(f"{len(rows) - 1:,} in ``{Path(path).name}``")
    planted = Path(args.pin_self_test).read_text().splitlines()
    if not any(line.startswith("  rs_grant: routed") for line in planted):
        fail(f"{args.pin_self_test} does not show the moved pin")
    note += [f"Both pin tables equal the freeze tables of their levels in name, layer and centre of every signal pin "
             f"({' and '.join(counts)}). On a copy of the slice's DEF with ``rs_grant`` moved one M5 track east, "
             "the same check failed as it must:", ""]
    note += literal(planted)

    note += ["Corners", "-------", ""]
    note += ["Each timing view was written in a session with one corner loaded. The kit has one set of extraction rules, "
             "so each level has one SPEF, which serves SS, TT and FF alike.", ""]
    rows = [("Corner", "Timing views", "Parasitics")]
    for corner, name in CORNERS:
        rows.append((name, f"``lutx_top_{corner}.lib``, ``lutx_slice_{corner}.lib``", "``lutx_top.spef``, ``lutx_slice.spef``"))
    note += table(rows)

    note += ["Throughput and latency", "----------------------", ""]
    note += [f"These lines are copied from the workload run of the sign-off's bench check on the RTL "
             f"(``{args.bench}/bench/run.{args.workload}.log``, verdict {report.get('verdict')} with the bench check passed). "
             "The testbench holds every uncontended beat to the latency of 6 cycles from the operand port register to the "
             "result port register, and fails the run on a beat that it samples at another edge than the seventh after its "
             "operand was taken, so the beats checked for latency in a passing run are the latency result.", ""]
    note += literal(bench)

    note += ["Clock insertion delay", "---------------------", ""]
    note += ["The reports time the routed top with the routed slice in each instance, each with its SPEF, one corner a session.", ""]
    note += literal(clocks[:-1])

    note += ["Open items", "----------", ""]
    note += ["The rows of ``signoff/pending`` at this commit, each an item that is still open.", ""]
    note += literal(pending)
    note += ["The drop shares of both levels in the final sign-off come from the release run "
             "(``signoff run --release``), which has not been made, so they stay open.", ""]

    note += ["Files", "-----", ""]
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    rows = [("File", "Contents")]
    for path in files + [folder / "README.rst"]:
        relative = path.relative_to(folder).as_posix()
        rows.append((f"``{relative}``", describe(relative)))
    rows += [("``MANIFEST.tsv``", "every other file with its size, SHA-256 and commit"),
             ("``SHA256SUMS``", "checksums for ``sha256sum -c``")]
    note += table(rows)
    (folder / "README.rst").write_text("\n".join(note))

    manifest = ["file\tbytes\tsha256\tcommit"]
    sums = []
    for path in sorted(path for path in folder.rglob("*") if path.is_file()):
        relative = path.relative_to(folder).as_posix()
        digest = sha256(path)
        manifest.append(f"{relative}\t{path.stat().st_size}\t{digest}\t{built}")
        sums.append(f"{digest}  {relative}")
    (folder / "MANIFEST.tsv").write_text("\n".join(manifest) + "\n")
    sums.append(f"{sha256(folder / 'MANIFEST.tsv')}  MANIFEST.tsv")
    (folder / "SHA256SUMS").write_text("\n".join(sorted(sums, key=lambda line: line.split("  ", 1)[1])) + "\n")
    print(f"handoff_note: {len(manifest) - 1} files of commit {built} in {folder}/MANIFEST.tsv")


if __name__ == "__main__":
    main()
