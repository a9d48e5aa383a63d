#!/usr/bin/env python3
"""Flat timing across both levels, judged from the timing sessions, with the table of slice port budgets and flat slack."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FLAT_CLASSES = ("top", "crossing", "all")
ALONE_CLASSES = ("inside", "inputs", "outputs", "all")
STATES = ("clock", "open", "constant", "timed", "untimed")


class CheckError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text!r}") from None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value, width=8):
    return f"{'-' if value is None else f'{value:.1f}':>{width}}"


class Session:
    """The files that one timing session writes under its prefix."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.references = {}
        self.slack = {}
        self.overlap = {}
        self.read_summary(Path(f"{prefix}.summary.tsv"))
        self.ports = self.read_ports(Path(f"{prefix}.ports.tsv"))
        self.unconstrained = self.read_check_setup(Path(f"{prefix}.unconstrained.txt"))
        self.warnings = self.read_check_setup(Path(f"{prefix}.check_setup.txt"))
        if len(self.unconstrained_endpoints) != self.unconstrained_count:
            raise CheckError(f"{prefix}: {len(self.unconstrained_endpoints)} unconstrained endpoints listed, "
                             f"{self.unconstrained_count} counted")

    def read_summary(self, path):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        rows = [line.split("\t") for line in path.read_text().splitlines()]
        if not rows or rows[0][0] != "session" or len(rows[0]) != 5:
            raise CheckError(f"{path}: no session line")
        if rows[-1] != ["end"]:
            raise CheckError(f"{path}: the session did not finish")
        _, self.level, self.mode, self.corner, self.design = rows[0]
        for line, row in enumerate(rows[1:-1], 2):
            where = f"{path}:{line}"
            kind = row[0]
            if kind == "reference" and len(row) == 3:
                self.references[row[1]] = row[2]
            elif kind == "annotation" and len(row) == 6:
                self.drivers, self.unannotated, self.partial, self.loaded_unannotated = (int(value) for value in row[1:5])
                self.unannotated_names = row[5].split()
            elif kind == "unconstrained" and len(row) == 2:
                self.unconstrained_count = int(row[1])
            elif kind == "slack" and len(row) == 7:
                self.slack[row[1], row[2]] = (number(row[3], where), int(row[4]), row[5], row[6])
            elif kind == "overlap" and len(row) == 3:
                self.overlap[row[1]] = int(row[2])
            elif kind == "run" and len(row) == 3:
                self.seconds, self.peak_mb = float(row[1]), int(row[2])
            else:
                raise CheckError(f"{where}: not understood: {' '.join(row)}")
        for name in ("drivers", "unconstrained_count", "seconds"):
            if not hasattr(self, name):
                raise CheckError(f"{path}: no {name} line")
        self.sides = sorted({side for _, side in self.slack})
        if not self.sides:
            raise CheckError(f"{path}: no slack lines")

    @staticmethod
    def read_ports(path):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        ports = {}
        for line, text in enumerate(path.read_text().splitlines(), 1):
            row = text.split("\t")
            where = f"{path}:{line}"
            if len(row) != 6 or row[2] not in ("input", "output") or row[3] not in STATES:
                raise CheckError(f"{where}: not understood: {text}")
            ports[row[0], row[1]] = (row[2], row[3], number(row[4], where), number(row[5], where))
        if not ports:
            raise CheckError(f"{path}: no ports")
        return ports

    @staticmethod
    def read_check_setup(path):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        found = {}
        heading = None
        for text in path.read_text().splitlines():
            if not text.strip():
                continue
            if text.startswith("Warning: "):
                heading = text[len("Warning: "):]
                found[heading] = []
            elif text.startswith("  ") and heading is not None:
                found[heading].append(text.strip())
            else:
                raise CheckError(f"{path}: not understood: {text}")
        return found

    @property
    def unconstrained_endpoints(self):
        return [name for heading, names in self.unconstrained.items() if "unconstrained endpoints" in heading for name in names]

    def check_complete(self, instances):
        classes = (*instances, *FLAT_CLASSES) if self.level == "flat" else ALONE_CLASSES
        for side in self.sides:
            for name in classes:
                if (name, side) not in self.slack:
                    raise CheckError(f"{self.prefix}: no {side} slack for {name}")
                if self.slack[name, side][0] is None:
                    raise CheckError(f"{self.prefix}: no timed {side} path in {name}")
        if self.level == "flat":
            for instance in instances:
                if not any(key[0] == instance for key in self.ports):
                    raise CheckError(f"{self.prefix}: no pins of {instance}")


def glob(name):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in name) + "$")


# the entries of the files that a configuration includes, in order, then its own, as sign-off reads them
def port_entries(path):
    data = tomllib.loads(Path(path).read_text())
    entries = []
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += port_entries(name)
    return entries + list(data.get("timing", {}).get("port", []))


def read_budgets(path):
    entries = port_entries(path)
    if not entries:
        raise CheckError(f"{path}: no [[timing.port]] entries")
    budgets = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        budgets.append({"label": ", ".join(names), "patterns": [glob(name) for name in names],
                        "modes": entry.get("modes"), "input": entry.get("input_ns"), "output": entry.get("output_ns")})
    return budgets


# the first entry that names the port in its mode, with a budget for its direction, binds it
def budget_of(port, direction, mode, budgets):
    for budget in budgets:
        if budget["modes"] and mode not in budget["modes"]:
            continue
        if budget[direction] and any(expression.match(port) for expression in budget["patterns"]):
            return budget
    return None


class Check:
    def __init__(self, prefixes, args):
        self.args = args
        self.failures = []
        self.notes = []
        self.sessions = {}
        self.untimed_flat = defaultdict(list)
        for prefix in prefixes:
            session = Session(prefix)
            session.check_complete(args.instances)
            key = (session.level, session.mode, session.corner)
            if key in self.sessions:
                raise CheckError(f"two sessions for {' '.join(key)}")
            self.sessions[key] = session
        for level in ("flat", "alone"):
            for mode in args.modes:
                for corner in args.corners:
                    if (level, mode, corner) not in self.sessions:
                        raise CheckError(f"no {level} session for {mode} at {corner}")
                    sides = self.sessions[level, mode, corner].sides
                    wanted = ["hold", "setup"] if corner == args.setup_corner else ["hold"]
                    if sides != wanted:
                        raise CheckError(f"the {level} session for {mode} at {corner} times {' and '.join(sides)}")
        self.budgets = read_budgets(args.budgets)

    def session_lines(self):
        lines = [f"{'level':<6} {'mode':<6} {'corner':<6} {'run (s)':>8} {'peak (MB)':>9} {'drivers':>8} "
                 f"{'no RC':>6} {'loaded':>6}  port reference"]
        for (level, mode, corner), session in sorted(self.sessions.items()):
            references = ", ".join(f"{clock} {pin}" for clock, pin in sorted(session.references.items()))
            lines.append(f"{level:<6} {mode:<6} {corner:<6} {session.seconds:>8.1f} {session.peak_mb:>9} {session.drivers:>8} "
                         f"{session.unannotated + session.partial:>6} {session.loaded_unannotated:>6}  {references or '-'}")
            missing = session.loaded_unannotated + session.partial
            share = 100.0 * missing / max(session.drivers, 1)
            if share > self.args.max_unannotated_pct:
                self.failures.append(f"{level} {mode} {corner}: {share:.2f}% of the loaded nets have no parasitics "
                                     f"(limit {self.args.max_unannotated_pct}%), such as {' '.join(session.unannotated_names[:3])}")
            elif missing:
                self.notes.append(f"{level} {mode} {corner}: {missing} loaded nets have no or partial parasitics, "
                                  f"such as {' '.join(session.unannotated_names[:3])}")
        return lines

    def class_lines(self):
        names = (*self.args.instances, *FLAT_CLASSES)
        lines = [f"{'mode':<6} {'corner':<6} {'check':<6} " + " ".join(f"{name:>14}" for name in names)]
        paths = []
        for mode in self.args.modes:
            for corner in self.args.corners:
                session = self.sessions["flat", mode, corner]
                for side in reversed(session.sides):
                    cells = []
                    for name in names:
                        slack, missed, start, end = session.slack[name, side]
                        cells.append(f"{'-' if slack is None else f'{slack:.1f}'} ({missed})")
                        if slack is not None and slack < 0 and name != "all":
                            paths.append(f"  {mode} {corner} {side} {name}: {slack:.1f} ps, {start} -> {end}")
                    lines.append(f"{mode:<6} {corner:<6} {side:<6} " + " ".join(f"{cell:>14}" for cell in cells))
                    overall, missed = session.slack["all", side][:2]
                    classes = worst(session.slack[name, side][0] for name in names[:-1])
                    if overall is not None and (classes is None or overall < classes - 0.01):
                        self.failures.append(f"flat {mode} {corner} {side}: the worst path ({overall:.1f} ps) "
                                             "lies in none of the classes")
                    if overall is not None and overall < 0:
                        self.failures.append(f"flat {mode} {corner} {side}: worst slack {overall:.1f} ps, {missed} endpoints miss")
                for name, count in sorted(session.overlap.items()):
                    if count:
                        self.notes.append(f"flat {mode} {corner}: paths of {name} leave its cells and come back, "
                                          "and count as crossing too")
        if paths:
            lines += ["", "worst path of each failing class"] + paths
        lines += ["", "in the slice alone", "", f"{'mode':<6} {'corner':<6} {'check':<6} "
                  + " ".join(f"{name:>14}" for name in ALONE_CLASSES)]
        for mode in self.args.modes:
            for corner in self.args.corners:
                session = self.sessions["alone", mode, corner]
                for side in reversed(session.sides):
                    cells = [session.slack[name, side] for name in ALONE_CLASSES]
                    lines.append(f"{mode:<6} {corner:<6} {side:<6} " + " ".join(
                        f"{('-' if slack is None else f'{slack:.1f}') + f' ({missed})':>14}" for slack, missed, _, _ in cells))
        return lines

    def constraint_lines(self):
        lines = []
        for mode in self.args.modes:
            for corner in self.args.corners:
                flat = self.sessions["flat", mode, corner]
                alone = set(self.sessions["alone", mode, corner].unconstrained_endpoints)
                own = []
                for name in flat.unconstrained_endpoints:
                    instance = next((instance for instance in self.args.instances if name.startswith(instance + "/")), None)
                    if instance is None:
                        own.append(name)
                    elif name[len(instance) + 1:] not in alone:
                        self.failures.append(f"flat {mode} {corner}: {name} is unconstrained flat and constrained "
                                             "in the slice alone")
                lines.append(f"{mode} {corner}: unconstrained endpoints flat {len(flat.unconstrained_endpoints)}, "
                             f"of them in the top {len(own)}; in the slice alone {len(alone)}")
                for level in ("flat", "alone"):
                    for heading, names in self.sessions[level, mode, corner].warnings.items():
                        more = " ..." if len(names) > 4 else ""
                        lines.append(f"  {level:<5} {heading} {', '.join(names[:4])}{more}")
        return lines

    def port_rows(self):
        rows = []
        clocks = set()
        for mode in self.args.modes:
            alone = {corner: self.sessions["alone", mode, corner] for corner in self.args.corners}
            flat = {corner: self.sessions["flat", mode, corner] for corner in self.args.corners}
            groups = {}
            for (_, port), (direction, state, _, _) in sorted(alone[self.args.setup_corner].ports.items()):
                if state == "clock":
                    clocks.add(port)
                    continue
                budget = budget_of(port, direction, mode, self.budgets)
                if budget is None:
                    raise CheckError(f"{mode}: no [[timing.port]] entry gives {port} an {direction} budget")
                groups.setdefault((budget["label"], direction), (budget, []))[1].append(port)
            for instance in self.args.instances:
                for (label, direction), (budget, ports) in groups.items():
                    rows.append(self.port_row(mode, instance, label, direction, budget[direction], ports, alone, flat))
        if clocks:
            self.notes.append(f"clock ports, left out of the table: {', '.join(sorted(clocks))}")
        grouped = defaultdict(list)
        for (mode, state, port), instances in self.untimed_flat.items():
            grouped[mode, state, " ".join(instances)].append(port)
        for (mode, state, instances), ports in sorted(grouped.items()):
            shown = ", ".join(ports[:6]) + (f" and {len(ports) - 6} more" if len(ports) > 6 else "")
            reason = "held constant" if state == "constant" else "unloaded"
            self.notes.append(f"{mode}: {shown} timed in the slice alone, {reason} flat in {instances}")
        return rows

    def port_row(self, mode, instance, label, direction, budget, ports, alone, flat):
        row = {"mode": mode, "instance": instance, "group": label, "direction": direction, "pins": len(ports),
               "budget_min": 1000 * budget[0], "budget_max": 1000 * budget[1]}
        states = defaultdict(int)
        for corner in self.args.corners:
            for level, sessions, key in (("alone", alone, "-"), ("flat", flat, instance)):
                pins = []
                for port in ports:
                    if (key, port) not in sessions[corner].ports:
                        raise CheckError(f"{level} {mode} {corner}: no timing of {key}/{port}")
                    pins.append(sessions[corner].ports[key, port])
                if corner == self.args.setup_corner:
                    row[f"{level}_setup"] = worst(pin[2] for pin in pins)
                row[f"{level}_hold_{corner}"] = worst(pin[3] for pin in pins)
            if corner != self.args.setup_corner:
                continue
            lost = []
            for port in ports:
                state = flat[corner].ports[instance, port][1]
                states[state] += 1
                if alone[corner].ports["-", port][1] == "timed":
                    if state == "untimed":
                        lost.append(port)
                    elif state in ("constant", "open"):
                        self.untimed_flat[mode, state, port].append(instance)
            if lost:
                self.failures.append(f"{mode} {instance}: {len(lost)} pins of {label} are timed in the slice alone "
                                     f"and not flat, such as {lost[0]}")
        flat_values = [value for key, value in row.items() if key.startswith("flat_") and value is not None]
        alone_values = [value for key, value in row.items() if key.startswith("alone_") and value is not None]
        row["states"] = " ".join(f"{state} {states[state]}" for state in STATES if states[state])
        if any(value < 0 for value in flat_values):
            passes_alone = bool(alone_values) and min(alone_values) >= 0
            row["verdict"] = "FAIL, passes alone" if passes_alone else "FAIL"
            self.failures.append(f"{mode} {instance} {label} ({direction}s): flat slack {min(flat_values):.1f} ps"
                                 + (", and the slice alone passes" if passes_alone else ""))
        elif not flat_values:
            row["verdict"] = "not timed flat" + (", timed alone" if alone_values else "")
        else:
            row["verdict"] = "pass"
        return row

    def port_table(self, rows):
        corners = self.args.corners
        columns = ["mode", "instance", "group", "direction", "pins", "budget_min", "budget_max", "alone_setup",
                   *(f"alone_hold_{corner}" for corner in corners), "flat_setup",
                   *(f"flat_hold_{corner}" for corner in corners), "states", "verdict"]
        tsv = ["\t".join(columns)]
        for row in rows:
            tsv.append("\t".join("-" if row[column] is None else f"{row[column]:.1f}" if isinstance(row[column], float)
                                 else str(row[column]) for column in columns))
        checks = f"{'setup':>8} " + " ".join(f"{'hold ' + corner:>8}" for corner in corners)
        span = 9 * (len(corners) + 1)
        text = [f"{'':<62}{'budget (ps)':^16}{'slice alone (ps)':^{span}}   {'flat (ps)':^{span}}",
                f"{'mode':<6} {'instance':<10} {'group':<34} {'dir':<4} {'pins':>4} {'min':>7} {'max':>7} {checks}   {checks}  verdict"]
        for row in rows:
            text.append(f"{row['mode']:<6} {row['instance']:<10} {row['group']:<34} {row['direction'][:3]:<4} {row['pins']:>4} "
                        f"{row['budget_min']:>7.0f} {row['budget_max']:>7.0f} {show(row['alone_setup'])} "
                        + " ".join(show(row[f"alone_hold_{corner}"]) for corner in corners) + "   "
                        + f"{show(row['flat_setup'])} " + " ".join(show(row[f"flat_hold_{corner}"]) for corner in corners)
                        + f"  {row['verdict']}")
        return tsv, text

    def run(self):
        report = ["sessions", ""] + self.session_lines()
        report += ["", "flat worst slack in ps, and the endpoints that miss, by class of path", ""] + self.class_lines()
        report += ["", "constraints", ""] + self.constraint_lines()
        self.rows = self.port_rows()
        self.tsv, self.text = self.port_table(self.rows)
        report += ["", f"slice ports: setup at {self.args.setup_corner}, hold at {' and '.join(self.args.corners)}, "
                   "each the worst of the group's pins", ""] + self.text
        report += [""] + [f"note: {note}" for note in self.notes] + [f"failure: {failure}" for failure in self.failures]
        report.append(f"flat timing: {'FAIL' if self.failures else 'PASS'}")
        self.report = report
        return not self.failures


def write(path, lines):
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")


def check(args):
    result = Check(args.sessions, args)
    passed = result.run()
    write(args.table, result.tsv)
    write(args.text, result.text)
    write(args.report, result.report)
    print("\n".join(result.report))
    return passed


def plant(args):
    instance, pin = args.pin.split("/", 1)
    netlist = Path(args.netlist).read_text()
    block = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not block:
        raise CheckError(f"{args.netlist}: no instance {instance}")
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(\s*([^()\s]+)\s*\)", block[1])
    if not connection:
        raise CheckError(f"{args.netlist}: {instance} has no scalar pin {pin}")
    net = connection[1]
    text = Path(args.spef).read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", text, re.M)
    if not unit:
        raise CheckError(f"{args.spef}: no capacitance unit")
    added = args.capacitance_pf * (1.0 if unit[2] == "PF" else 1000.0) / float(unit[1])
    ids = {name: index for index, name in re.findall(r"^\*(\d+)\s+(\S+)$", text, re.M)}
    if net not in ids or instance not in ids:
        raise CheckError(f"{args.spef}: {net} or {instance} is not in the name map")
    section = re.search(r"^\*D_NET \*" + ids[net] + r" (\S+)\n(.*?)^\*END$", text, re.M | re.S)
    if not section:
        raise CheckError(f"{args.spef}: no D_NET for {net}")
    node = f"*{ids[instance]}:{pin}"
    body, count = re.subn(r"^(\d+ " + re.escape(node) + r" )(\S+)$",
                          lambda match: f"{match[1]}{float(match[2]) + added:g}", section[2], flags=re.M)
    if count != 1:
        raise CheckError(f"{args.spef}: {net} has {count} ground capacitances at {node}")
    planted = f"*D_NET *{ids[net]} {float(section[1]) + added:g}\n{body}*END"
    write(args.out, [text[:section.start()] + planted + text[section.end():]])
    print(f"planted {args.capacitance_pf} pF on net {net} at {args.pin} in {args.out}")
    return True


# The planted pin's group must fail flat with the fault and pass on the clean input.
def self_test(args):
    instance, pin = args.pin.split("/", 1)
    clean = Check(args.sessions, args)
    clean.run()
    alone = [prefix for prefix in args.sessions if Session(prefix).level == "alone"]
    planted = Check(alone + args.planted, args)
    planted_passed = planted.run()
    budgets = read_budgets(args.budgets)
    mode = args.modes[0]

    def group_rows(result):
        for row, line in zip(result.rows, result.text[2:]):
            budget = budget_of(pin, row["direction"], row["mode"], budgets)
            if row["mode"] == mode and row["instance"] == instance and budget and budget["label"] == row["group"]:
                return row, line
        raise CheckError(f"{pin} is in no group of the table")

    (clean_row, clean_line), (planted_row, planted_line) = group_rows(clean), group_rows(planted)
    caught = not planted_passed and planted_row["verdict"].startswith("FAIL")
    passed = caught and not clean_row["verdict"].startswith("FAIL")
    lines = [clean.text[0], clean.text[1], f"{clean_line}   (clean input)",
             f"{planted_line}   ({args.capacitance_pf} pF on the top's net at {args.pin})", ""]
    lines += [f"failure: {failure}" for failure in planted.failures if instance in failure]
    lines += ["", f"planted fault: {'caught' if caught else 'MISSED'} in group {planted_row['group']} of {instance}",
              f"clean input: group {clean_row['verdict']} (expected pass)",
              f"flat timing self-test: {'PASS' if passed else 'FAIL'}"]
    write(args.report, lines)
    print("\n".join(lines))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "self-test"):
        command = commands.add_parser(name)
        command.add_argument("--sessions", nargs="+", required=True, help="output prefixes of the timing sessions")
        command.add_argument("--budgets", required=True, help="sign-off configuration with the [[timing.port]] entries")
        command.add_argument("--instances", nargs="+", required=True)
        command.add_argument("--modes", nargs="+", default=["func", "shift"])
        command.add_argument("--corners", nargs="+", default=["SS", "FF"])
        command.add_argument("--setup-corner", default="SS")
        command.add_argument("--max-unannotated-pct", type=float, default=0.1)
        command.add_argument("--report")
    commands.choices["check"].add_argument("--table", help="TSV of the port table")
    commands.choices["check"].add_argument("--text", help="text of the port table")
    commands.choices["self-test"].add_argument("--planted", nargs="+", required=True,
                                               help="prefixes of the flat sessions with the planted fault")
    command = commands.add_parser("plant", help="add capacitance to the top's net at a block pin, in a copy of its SPEF")
    command.add_argument("--spef", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    for command in (commands.choices["plant"], commands.choices["self-test"]):
        command.add_argument("--pin", required=True, metavar="INSTANCE/PIN")
        command.add_argument("--capacitance-pf", type=float, default=0.5)
    args = parser.parse_args()

    try:
        passed = {"check": check, "plant": plant, "self-test": self_test}[args.command](args)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        message = f"flat timing: FAIL\n{error}"
        write(getattr(args, "report", None), [message])
        print(message)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
