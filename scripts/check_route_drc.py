#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VIOLATION = re.compile(r"violation type:\s*(\S.*)$")
SOURCES = re.compile(r"\s*srcs:")
BOX = re.compile(r"\s*(bbox|comment)\s*[=:]")


# REPORT
def count_violations(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            rule = match.group(1).strip()
            counts[rule] = counts.get(rule, 0) + 1
        elif not (SOURCES.match(line) or BOX.match(line)):
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    return counts


# PENDING ROW
# A nonzero count stands only where the level's row gives that exact count
# for that report, so a new or larger count fails until the row is updated.
def listed_count(pending, level, report):
    key = f"flow_{level}_route_drc"
    for line in pending.read_text().splitlines():
        if not line.startswith(key + " ") and not line.startswith(key + "\t"):
            continue
        for match in re.finditer(r"([0-9][0-9,]*) router markers in (\S+)", line):
            if match.group(2).rstrip(".,;)") == report:
                return int(match.group(1).replace(",", ""))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.pending.is_file():
        print(f"FAIL {args.level}: cannot read {args.pending}")
        return 1
    status = 0
    for report in args.reports:
        if not report.is_file():
            print(f"FAIL {args.level}: no router DRC report {report}")
            status = 1
            continue
        try:
            counts = count_violations(report)
        except ValueError as error:
            print(f"FAIL {args.level}: {error}")
            status = 1
            continue
        total = sum(counts.values())
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
        listed = listed_count(args.pending, args.level, report.name)
        if total == 0:
            print(f"PASS {args.level}: {report.name} holds no router violation")
        elif listed == total:
            print(f"OPEN {args.level}: {report.name} holds {total} router markers ({rules}), "
                  f"listed in {args.pending}")
        else:
            print(f"FAIL {args.level}: {report.name} holds {total} router markers ({rules}), "
                  f"{'not listed' if listed is None else f'listed as {listed}'} in {args.pending} "
                  f"as flow_{args.level}_route_drc")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
