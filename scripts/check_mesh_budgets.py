#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(
    r"mesh slow\s+setup wns\s+(-?[0-9.]+) tns\s+(-?[0-9.]+)\s+failing outputs ([0-9]+)$")
FAILING = re.compile(r"mesh failing\s+(\S+) slack (-?[0-9.]+)$")


# REPORT
def read_report(path):
    summary = None
    failing = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("mesh"):
            continue
        match = SUMMARY.match(line)
        if match:
            if summary is not None:
                raise ValueError(f"{path}:{number}: a second mesh line")
            summary = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
            continue
        match = FAILING.match(line)
        if match and summary is not None:
            failing.append((match.group(1), float(match.group(2))))
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    if summary is None:
        raise ValueError(f"{path}: no mesh line")
    if len(failing) != summary[2]:
        raise ValueError(f"{path}: the mesh line gives {summary[2]} failing outputs, "
                         f"the report lists {len(failing)}")
    return summary, failing


# PENDING ROW
# A failing output stands only where the level's row names it, so a new one
# fails the check until the row is updated.
def listed_outputs(pending, level):
    key = f"flow_{level}_mesh_setup"
    for line in pending.read_text().splitlines():
        if line.startswith(key + " ") or line.startswith(key + "\t"):
            return set(re.findall(r"[A-Za-z0-9_]+\[[0-9]+\]|[A-Za-z0-9_]+", line))
    return set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.pending.is_file():
        print(f"FAIL {args.level}: cannot read {args.pending}")
        return 1
    if not args.report.is_file():
        print(f"FAIL {args.level}: no route report {args.report}")
        return 1
    try:
        (wns, tns, count), failing = read_report(args.report)
    except ValueError as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    if count == 0:
        print(f"PASS {args.level}: no output fails its mesh budget at SS (worst slack {wns:+.1f} ps)")
        return 0
    listed = listed_outputs(args.pending, args.level)
    unlisted = [(name, slack) for name, slack in failing if name not in listed]
    names = ", ".join(f"{name} {slack:+.1f} ps" for name, slack in failing)
    if not unlisted:
        print(f"OPEN {args.level}: {count} outputs fail their mesh budgets at SS "
              f"(worst {wns:+.1f} ps, total {tns:.1f} ps: {names}), listed in {args.pending}")
        return 0
    print(f"FAIL {args.level}: {count} outputs fail their mesh budgets at SS "
          f"(worst {wns:+.1f} ps, total {tns:.1f} ps), {len(unlisted)} not listed in {args.pending} "
          f"as flow_{args.level}_mesh_setup: "
          + ", ".join(f"{name} {slack:+.1f} ps" for name, slack in unlisted))
    return 1


if __name__ == "__main__":
    sys.exit(main())
