#!/usr/bin/env python3
"""Prints the verdicts of the whole sign-off runs and the results of the project's own checks as one table."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
VERDICT_EXIT = {"PASS": 0, "OPEN": 0, "PARTIAL": 0, "FAIL": 1, "ERROR": 2}
CHECK_STATES = {"pass", "n/a", "open", "fail"}
RESULT_LINE = re.compile(r"^[\w ,.()-]+: (PASS|FAIL)\b")
DETAIL_WIDTH = 100


class Unreadable(Exception):
    pass


def read_exit(path):
    if not path.exists():
        raise Unreadable("not run, no exit status")
    text = path.read_text()
    found = re.fullmatch(r"exit (\d+)\n?", text)
    if not found:
        raise Unreadable(f"exit status does not parse: {text.strip()[:40]!r}")
    return int(found[1])


def last_line(path):
    if not path.exists():
        raise Unreadable(f"no log {path}")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        raise Unreadable(f"empty log {path}")
    return lines[-1]


def result_line(path):
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if RESULT_LINE.match(line)]
    if verdicts:
        return verdicts[-1]
    others = [line for line in lines if not re.match(r"^make(\[\d+\])?: ", line)]
    return (others or lines or [""])[-1]


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def run_rows(name, folder, results):
    """The row of a whole run and a row for each item that failed or is open."""
    try:
        code = read_exit(results / f"{name}.status")
        line = last_line(results / f"{name}.log")
        verdict = VERDICT.match(line)
        if not verdict:
            raise Unreadable(f"last line is no verdict: {line[:60]!r}")
        verdict = verdict[1]
        if code != VERDICT_EXIT[verdict]:
            raise Unreadable(f"exit {code} with SIGNOFF {verdict}")
        report_path = Path(folder) / "report.json"
        if not report_path.exists():
            raise Unreadable(f"no {report_path}")
        try:
            report = json.loads(report_path.read_text())
            checks = report["checks"]
            written = report["verdict"]
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{report_path} does not parse: {error}")
        if not isinstance(checks, dict):
            raise Unreadable(f"{report_path} holds no table of checks")
        if written != verdict:
            raise Unreadable(f"{report_path} gives {written}, the log SIGNOFF {verdict}")
    except Unreadable as error:
        return [(name, "sign-off", "FAIL", str(error))]

    rows = []
    problems = []
    for check, entry in checks.items():
        state = entry.get("status") if isinstance(entry, dict) else None
        if state not in CHECK_STATES:
            problems.append(f"{check} has the state {state!r}")
            continue
        if state in ("pass", "n/a"):
            continue
        result = "open" if state == "open" else "FAIL"
        missed = [item for item in entry.get("items", []) if item.get("status") != "pass"]
        for item in missed or [{"name": "", "text": "failed without a failing item"}]:
            key = f"{name}:{check}" + (f":{item['name']}" if item.get("name") else "")
            rows.append((f"  {key}", "", result, item.get("text", "")))
    if verdict == "PARTIAL" or report.get("not_run"):
        problems.append(f"checks left out of a whole run: {', '.join(report.get('not_run') or []) or 'none named'}")
    if verdict == "PASS" and rows:
        problems.append("SIGNOFF PASS over failed or open checks")
    if verdict == "OPEN" and any(row[2] == "FAIL" for row in rows):
        problems.append("SIGNOFF OPEN over failed checks")
    result = {"PASS": "pass", "OPEN": "open"}.get(verdict, "FAIL")
    if problems:
        result, line = "FAIL", "; ".join(problems)
    return [(name, "sign-off", result, line)] + rows


def check_row(key, kind, results, pending, pending_path):
    try:
        code = read_exit(results / f"{key}.status")
        log = results / f"{key}.log"
        if not log.exists():
            raise Unreadable(f"no log {log}")
    except Unreadable as error:
        return (key, kind, "FAIL", str(error))
    detail = result_line(log)
    verdict = RESULT_LINE.match(detail)
    if code == 0 and verdict and verdict[1] == "FAIL":
        return (key, kind, "FAIL", f"exit 0 under the line {detail}")
    if code == 0:
        return (key, kind, "pass", detail)
    if kind == "own" and key in pending:
        return (key, kind, "open", f"exit {code}, listed in {pending_path}: {detail}")
    return (key, kind, "FAIL", f"exit {code}: {detail}")


def summarize(results, runs, steps, checks, pending_path):
    results = Path(results)
    pending = pending_keys(pending_path)
    rows = [check_row(step, "step", results, pending, pending_path) for step in steps]
    for name, folder in runs:
        rows.extend(run_rows(name, folder, results))
    rows.extend(check_row(key, "own", results, pending, pending_path) for key in checks)

    notes = []
    failing = {row[0] for row in rows if row[2] != "pass"}
    for key in sorted(pending):
        if ":" not in key and key not in failing:
            notes.append(f"note: the pending row {key} names no failing own check")
    return rows, notes


def render(rows, notes, results):
    width = max(len(row[0]) for row in rows)
    lines = [f"{'item':<{width}}  {'kind':<8}  {'result':<6}  detail"]
    for item, kind, result, detail in rows:
        detail = detail if len(detail) <= DETAIL_WIDTH else detail[:DETAIL_WIDTH - 3] + "..."
        lines.append(f"{item:<{width}}  {kind:<8}  {result:<6}  {detail}")
    count = {result: sum(1 for row in rows if row[2] == result and row[1]) for result in ("pass", "open", "FAIL")}
    failed = any(row[2] == "FAIL" for row in rows)
    lines.extend([""] + notes + ([""] if notes else []))
    if failed:
        state = "FAIL"
    elif count["open"]:
        state = "OPEN, not signed off"
    else:
        state = "PASS, signed off"
    lines.append(f"logs and exit status of each item in {results}")
    lines.append(f"sign-off summary: {count['pass']} passed, {count['open']} open, {count['FAIL']} failed: {state}")
    return "\n".join(lines) + "\n", not failed


def write_record(folder, name, code, text):
    (folder / f"{name}.status").write_text(f"exit {code}\n")
    (folder / f"{name}.log").write_text(text)


def write_run(world, name, verdict, checks):
    log = f"signoff: {name}\n" + "".join(f"{state.upper():<5} {check}\n" for check, state in checks.items())
    log += f"SIGNOFF {verdict} {name}: {len(checks)} checks\n"
    write_record(world / "results", name, VERDICT_EXIT[verdict], log)
    folder = world / "runs" / name
    folder.mkdir(parents=True, exist_ok=True)
    items = {check: {"status": state, "items": [{"name": "one", "status": "pass" if state in ("pass", "n/a") else "fail",
                                                  "text": f"{check} figure"}]} for check, state in checks.items()}
    (folder / "report.json").write_text(json.dumps({"verdict": verdict, "not_run": [], "checks": items}))


def clean_world(world):
    (world / "results").mkdir(parents=True)
    write_record(world / "results", "build", 0, "make: Nothing to be done\n")
    write_run(world, "block", "PASS", {"lock": "pass", "slack": "pass", "antenna": "n/a"})
    write_run(world, "chip", "OPEN", {"lock": "pass", "ir": "open"})
    write_record(world / "results", "shift", 0, "scan shift: PASS\n")
    write_record(world / "results", "band", 1, "clock report: FAIL\nmake: *** [checks.mk:1: band] Error 1\n")
    (world / "pending").write_text("chip:ir  drop over its limit\nband  spread past the band\n")


def report_of(world):
    return json.loads((world / "runs" / "chip" / "report.json").read_text())


def plant_verdict_line(world):
    log = world / "results" / "block.log"
    log.write_text("\n".join(log.read_text().splitlines()[:-1]) + "\n")


def plant_report_missing(world):
    (world / "runs" / "chip" / "report.json").unlink()


def plant_report_verdict(world):
    report = report_of(world)
    report["verdict"] = "PASS"
    (world / "runs" / "chip" / "report.json").write_text(json.dumps(report))


def plant_report_garbled(world):
    (world / "runs" / "block" / "report.json").write_text('{"verdict": "PASS", "checks": ')


def plant_exit(world):
    (world / "results" / "block.status").write_text("exit 1\n")


def plant_partial(world):
    write_run(world, "block", "PARTIAL", {"lock": "pass"})


def plant_fail(world):
    write_run(world, "chip", "FAIL", {"lock": "pass", "ir": "fail"})


def plant_check_failed(world):
    write_record(world / "results", "shift", 1, "scan shift: FAIL\n")


def plant_check_missing(world):
    (world / "results" / "shift.status").unlink()


def plant_status_garbled(world):
    (world / "results" / "shift.status").write_text("done\n")


def plant_check_exit(world):
    write_record(world / "results", "shift", 0, "scan shift: FAIL\n")


def plant_build(world):
    write_record(world / "results", "build", 2, "make: *** [Makefile:1: top-route] Error 1\n")


def plant_unknown_state(world):
    report = report_of(world)
    report["checks"]["ir"]["status"] = "skipped"
    (world / "runs" / "chip" / "report.json").write_text(json.dumps(report))


FAULTS = [
    ("the verdict line of a run is missing", plant_verdict_line, "block"),
    ("the report of a run is missing", plant_report_missing, "chip"),
    ("the report gives another verdict than the log", plant_report_verdict, "chip"),
    ("the report of a run is cut short", plant_report_garbled, "block"),
    ("a run exits 1 with SIGNOFF PASS", plant_exit, "block"),
    ("a run is PARTIAL", plant_partial, "block"),
    ("a run is FAIL", plant_fail, "chip"),
    ("a check state that is not known", plant_unknown_state, "chip"),
    ("an own check fails and is not listed", plant_check_failed, "shift"),
    ("an own check never ran", plant_check_missing, "shift"),
    ("the exit status of an own check does not parse", plant_status_garbled, "shift"),
    ("an own check exits 0 under a FAIL line", plant_check_exit, "shift"),
    ("the build failed", plant_build, "build"),
]


def summarize_world(world):
    runs = [(name, world / "runs" / name) for name in ("block", "chip")]
    rows, notes = summarize(world / "results", runs, ["build"], ["shift", "band"], world / "pending")
    text, passed = render(rows, notes, world / "results")
    return rows, text, passed


def self_test(work):
    work = Path(work)
    shutil.rmtree(work, ignore_errors=True)
    clean = work / "clean"
    clean_world(clean)
    _, text, passed = summarize_world(clean)
    ok = passed and "OPEN, not signed off" in text
    lines = [text, f"clean input: {'PASS' if ok else 'FAIL'} (expected PASS, with two items open)"]
    for number, (name, plant, item) in enumerate(FAULTS, 1):
        world = work / f"fault_{number}"
        shutil.copytree(clean, world)
        plant(world)
        rows, _, passed = summarize_world(world)
        flagged = [row for row in rows if row[0] == item and row[2] == "FAIL"]
        caught = not passed and bool(flagged)
        ok = ok and caught
        seen = f"{item} FAIL, {flagged[0][3]}" if flagged else f"{item} not failed"
        lines.append(f"fault {number}, {name}: {'caught' if caught else 'MISSED'} ({seen})")
    lines.append(f"sign-off summary self-test: {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n", ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", help="folder with NAME.status and NAME.log of every item")
    parser.add_argument("--runs", nargs="*", default=[], help="NAME=FOLDER of each whole run")
    parser.add_argument("--steps", nargs="*", default=[], help="steps that every item needs, such as the build")
    parser.add_argument("--checks", nargs="*", default=[], help="keys of the own checks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--self-test", metavar="WORK", help="plant faults in made-up records in this folder")
    args = parser.parse_args()

    try:
        if args.self_test:
            text, ok = self_test(args.self_test)
        else:
            if not args.results or not (args.runs or args.checks):
                parser.error("give --results and the runs or checks to read")
            runs = []
            for entry in args.runs:
                name, _, folder = entry.partition("=")
                if not folder:
                    parser.error(f"a run is NAME=FOLDER, not {entry}")
                runs.append((name, folder))
            text, ok = render(*summarize(args.results, runs, args.steps, args.checks, args.pending), args.results)
    except Exception as error:
        text, ok = f"sign-off summary: FAIL\n{type(error).__name__}: {error}\n", False
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
