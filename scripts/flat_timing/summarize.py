#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CATEGORIES = ["inside a partition", "top to partition", "partition to top",
              "top only", "partition to partition"]
ERROR = re.compile(r"^\s*(\[ERROR|Error\b|ERROR\b)")
WARNING = re.compile(r"^\s*(\[WARNING|Warning\b|WARNING\b)")


class RunError(Exception):
    pass


# REPORT
def read_report(path):
    if not path.is_file():
        raise RunError(f"no report {path}")
    run = {"libraries": [], "netlists": [], "spef": {}, "partitions": {}, "checks": {},
           "paths": [], "unlinked_cells": [], "unannotated_drivers": [], "typical": []}
    fields = {
        "mode": 1, "corner": 1, "clocks": 1, "library": 1, "netlist": 1, "cells": 1,
        "unlinked": 1, "unlinked_cell": 2, "partition": 3, "spef": None, "unannotated": 1,
        "unannotated_constant": 1, "unannotated_unloaded": 1, "unannotated_driver": 1,
        "sdc": 1, "typical_derate": 5, "setup": 3, "hold": 3, "path": 5, "seconds": 1,
        "complete": 0, "failed": None,
    }
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, *values = line.split("\t")
        if key not in fields or (fields[key] is not None and len(values) != fields[key]):
            raise RunError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            if key in ("mode", "corner", "clocks", "sdc"):
                run[key] = values[0]
            elif key == "library":
                run["libraries"].append(values[0])
            elif key == "netlist":
                run["netlists"].append(values[0])
            elif key in ("cells", "unlinked", "unannotated", "unannotated_constant", "unannotated_unloaded"):
                run[key] = int(values[0])
            elif key == "seconds":
                run[key] = float(values[0])
            elif key == "unlinked_cell":
                run["unlinked_cells"].append(" ".join(values))
            elif key == "unannotated_driver":
                run["unannotated_drivers"].append(values[0])
            elif key == "partition":
                run["partitions"][values[0]] = (values[1], int(values[2]))
            elif key == "spef":
                if values == ["none"]:
                    run["spef"] = None
                elif len(values) == 2 and run["spef"] is not None:
                    run["spef"][values[0]] = values[1]
                else:
                    raise ValueError
            elif key == "typical_derate":
                # early and late delay derates, then early and late check derates
                if [float(value) for value in values[1:]] != [0.90, 1.10, 1.10, 1.10]:
                    raise ValueError
                run["typical"].append(values[0])
            elif key in ("setup", "hold"):
                run["checks"][key] = (float(values[0]), float(values[1]), int(values[2]))
            elif key == "path":
                check, slack, start, end, clock = values
                if check not in ("setup", "hold"):
                    raise ValueError
                run["paths"].append((check, float(slack), start, end, clock))
            elif key == "complete":
                run["complete"] = True
            elif key == "failed":
                raise RunError(f"{path}: the timer stopped: {' '.join(values)}")
        except ValueError:
            raise RunError(f"{path}:{number}: unparsed line: {line!r}")
    for key in ("mode", "corner", "clocks", "sdc", "cells", "unlinked", "seconds", "complete"):
        if key not in run:
            raise RunError(f"{path}: no '{key}' line, so the run did not finish")
    return run


def check_run(run, directory, partitions, setup_corners, accepted):
    name = f"{run['mode']} {run['corner']}"
    if run["unlinked"]:
        raise RunError(f"{name}: {run['unlinked']} cells are not linked, such as {run['unlinked_cells'][:3]}")
    if not run["cells"]:
        raise RunError(f"{name}: the design has no cells")
    for instance in partitions:
        module, cells = run["partitions"].get(instance, ("missing", 0))
        if module == "missing" or not cells:
            raise RunError(f"{name}: partition {instance} is {module} with {cells} cells")
    if len({cells for _, cells in run["partitions"].values()}) != 1:
        raise RunError(f"{name}: the partitions differ in size: {run['partitions']}")

    if run["spef"] is not None:
        expected = {"top", *partitions}
        if set(run["spef"]) != expected:
            raise RunError(f"{name}: parasitics were read for {sorted(run['spef'])}, not for {sorted(expected)}")
        if run.get("unannotated") is None:
            raise RunError(f"{name}: no annotation count")
        if run["unannotated"]:
            raise RunError(f"{name}: {run['unannotated']} driven nets have no parasitics, "
                           f"such as {run['unannotated_drivers'][:3]}")

    wanted = {"hold"} | ({"setup"} if run["corner"] in setup_corners else set())
    if set(run["checks"]) != wanted:
        raise RunError(f"{name}: checks {sorted(run['checks'])} reported, {sorted(wanted)} expected")
    for check, (worst, total, failing) in run["checks"].items():
        if (worst < 0) != (failing > 0) or (total < 0) != (failing > 0):
            raise RunError(f"{name}: {check} worst {worst}, total {total} and {failing} failing endpoints disagree")
        if not [path for path in run["paths"] if path[0] == check]:
            raise RunError(f"{name}: no {check} paths")

    log = directory / "timer.log"
    if not log.is_file():
        raise RunError(f"{name}: no timer log {log}")
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if ERROR.match(line):
            raise RunError(f"{log}:{number}: {line.strip()}")
        if WARNING.match(line) and not any(re.search(pattern, line) for pattern in accepted):
            raise RunError(f"{log}:{number}: warning not accepted: {line.strip()}")


# PATH CATEGORIES
def category(start, end, partitions):
    def owner(pin):
        head = pin.split("/", 1)[0]
        return head if head in partitions and "/" in pin else None
    source, target = owner(start), owner(end)
    if source and target:
        return CATEGORIES[0] if source == target else CATEGORIES[4]
    if target:
        return CATEGORIES[1]
    if source:
        return CATEGORIES[2]
    return CATEGORIES[3]


# The six copies time alike inside, so one path shows up six times with the
# same slack. Such paths are merged under the name u_link*.
def merge_copies(paths, partitions):
    merged = {}
    for _, slack, start, end, clock in sorted(paths, key=lambda path: path[1]):
        owners = {pin.split("/", 1)[0] for pin in (start, end) if pin.split("/", 1)[0] in partitions and "/" in pin}
        if len(owners) == 1:
            owner = owners.pop()
            pattern = owner.rstrip("0123456789") + "*/"
            key = (round(slack, 2), start.replace(owner + "/", pattern, 1), end.replace(owner + "/", pattern, 1), clock)
        else:
            key = (round(slack, 2), start, end, clock)
        merged.setdefault(key, []).append((slack, category(start, end, partitions), start, end))
    rows = []
    for (_, start, end, clock), copies in merged.items():
        slack, kind, first_start, first_end = copies[0]
        if len(copies) == 1:
            start, end = first_start, first_end
        rows.append((slack, kind, start, end, clock, len(copies)))
    return sorted(rows, key=lambda row: row[0])


# SIGN-OFF FIGURES
def signoff_figures(path):
    path = Path(path)
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    figures = {}
    for check in report.get("checks", {}).values():
        for key, value in check.get("figures", {}).items():
            figures[key] = value.get("value") if isinstance(value, dict) else value
    figures.update(report.get("figures", {}))
    return {key: value for key, value in figures.items() if isinstance(value, (int, float))}


# SLACK GATE
# A negative worst slack stands only where signoff/pending has the row
# flat_LEVEL_CHECK and the first figure in ps that the row states is the
# worst slack of the check, to one decimal, as "-19.0 ps": a new or larger
# miss fails until the row is updated. A row for a check that misses nowhere fails too, so that it is
# taken out once the miss is closed.
def listed_figure(row):
    match = re.search(r"(-?[0-9][0-9,]*\.[0-9]) ps\b", row)
    return None if match is None else match.group(1).replace(",", "") + " ps"


def gate(runs, pending, level):
    rows = {}
    for line in pending.read_text().splitlines():
        key = line.split(None, 1)[0] if line.strip() else ""
        if key.startswith(f"flat_{level}_"):
            rows[key[len(f"flat_{level}_"):]] = line
    worst = {}
    where = {}
    for run in runs:
        for check, (value, _, failing) in run["checks"].items():
            if check not in worst or value < worst[check]:
                worst[check] = value
                where[check] = (run["mode"], run["corner"], failing)
    verdicts = []
    failures = []
    for check in sorted(set(worst) | set(rows)):
        key = f"flat_{level}_{check}"
        if check not in worst:
            failures.append(f"{key} is listed in {pending} but no run times {check}")
            continue
        mode, corner, failing = where[check]
        figure = f"{worst[check]:.1f} ps"
        if worst[check] >= 0:
            if check in rows:
                failures.append(f"{key}: {check} meets ({figure} worst) but {pending} still lists it: remove the row")
            else:
                verdicts.append(f"PASS {key}: worst {check} slack {figure} ({mode} {corner})")
        elif check in rows and listed_figure(rows[check]) == figure:
            verdicts.append(f"OPEN {key}: worst {check} slack {figure} ({mode} {corner}, {failing} ends), "
                            f"listed in {pending}")
        else:
            failures.append(f"{key}: worst {check} slack {figure} ({mode} {corner}, {failing} ends), "
                            f"{'listed with another figure' if check in rows else 'not listed'} in {pending}")
    return verdicts, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--accept", nargs="*", default=[])
    parser.add_argument("--setup-corners", nargs="*", default=["SS"])
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--pending", type=Path)
    parser.add_argument("--level", default="c2c_gateway")
    options = parser.parse_args()

    runs = []
    failures = []
    for directory in options.runs:
        try:
            run = read_report(directory / "report.txt")
            check_run(run, directory, options.partitions, options.setup_corners, options.accept)
            runs.append(run)
        except RunError as error:
            failures.append(str(error))

    lines = []
    if runs:
        first = runs[0]
        spef = first["spef"]
        if spef is None:
            lines.append("Parasitics: none. Wires are not timed, so these figures are optimistic.")
        else:
            lines.append(f"Parasitics: {options.parasitics}, from {spef['top']} (top) "
                         f"and {spef[options.partitions[0]]} (each partition).")
        lines.append(f"Clocks: {options.clocks}.")
        lines.append(f"Netlists: {' and '.join(first['netlists'])}.")
        partition_cells = first["partitions"][options.partitions[0]][1]
        lines.append(f"Cells: {first['cells']} leaf cells, {partition_cells} in each of "
                     f"{len(options.partitions)} partitions. Typical-only cells derated by 10%: "
                     f"{', '.join(first['typical']) or 'none'}.")
        lines.append("")
        lines.append(f"{'mode':<6}{'corner':<8}{'check':<7}{'worst ps':>11}{'total ps':>15}"
                     f"{'failing':>9}{'seconds':>9}")
        for run in runs:
            for check, (worst, total, failing) in sorted(run["checks"].items(), reverse=True):
                lines.append(f"{run['mode']:<6}{run['corner']:<8}{check:<7}{worst:>11.2f}{total:>15.2f}"
                             f"{failing:>9}{run['seconds']:>9.1f}")

        for run in runs:
            for check in sorted(run["checks"], reverse=True):
                paths = merge_copies([path for path in run["paths"] if path[0] == check], options.partitions)
                paths = paths[:options.paths]
                counts = {name: 0 for name in CATEGORIES}
                lines.append("")
                lines.append(f"Worst {len(paths)} {check} paths, {run['mode']} {run['corner']} "
                             f"(a path that every partition holds alike is listed once):")
                lines.append(f"  {'slack ps':>9}  {'category':<22} {'copies':<7} {'clock':<9} startpoint -> endpoint")
                for slack, kind, start, end, clock, copies in paths:
                    counts[kind] += 1
                    lines.append(f"  {slack:>9.2f}  {kind:<22} {copies:<7} {clock:<9} {start} -> {end}")
                lines.append("  by category: " + ", ".join(f"{name} {count}" for name, count in counts.items()
                                                           if count or name != CATEGORIES[4]))

        lines.append("")
        lines.append("Against each level's own sign-off (worst slack in ps):")
        sources = []
        for entry in options.signoff:
            level, _, path = entry.partition("=")
            sources.append((level, path, signoff_figures(path)))
        lines.append(f"{'mode':<6}{'corner':<8}{'check':<7}{'flat':>11}"
                     + "".join(f"{level:>14}" for level, _, _ in sources))
        for run in runs:
            for check, (worst, _, _) in sorted(run["checks"].items(), reverse=True):
                key = f"{check}_slack_{run['mode']}_{run['corner']}_ns"
                row = f"{run['mode']:<6}{run['corner']:<8}{check:<7}{worst:>11.2f}"
                for _, _, figures in sources:
                    value = None if figures is None else figures.get(key)
                    row += f"{'-' if value is None else format(value * 1000, '.2f'):>14}"
                lines.append(row)
        for level, path, figures in sources:
            if figures is None:
                lines.append(f"No sign-off report for {level} at {path}.")
            else:
                verdict = json.loads(Path(path).read_text()).get("verdict", "unknown")
                lines.append(f"The sign-off of {level} at {path} ended {verdict}.")

    if options.pending is None:
        lines.append("")
        lines.append("No slack gate: these layouts are not the flows' routed results.")
    elif runs and len(runs) == len(options.runs):
        if not options.pending.is_file():
            failures.append(f"cannot read {options.pending}")
        else:
            verdicts, misses = gate(runs, options.pending, options.level)
            lines.append("")
            lines.extend(verdicts)
            failures.extend(misses)

    if failures:
        lines.append("")
        lines.extend(f"FAILED: {failure}" for failure in failures)
    text = "\n".join(lines) + "\n"
    options.summary.parent.mkdir(parents=True, exist_ok=True)
    options.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
