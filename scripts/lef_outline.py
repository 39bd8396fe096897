#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


class Fault(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trim a block's LEF obstructions to its rectilinear die outline.")
    parser.add_argument("lef", type=Path, help="LEF abstract, rewritten in place")
    parser.add_argument("def_file", type=Path, help="DEF whose DIEAREA gives the outline")
    return parser.parse_args()


# OUTLINE
def read_outline(path):
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise Fault(f"{path}: DIEAREA before UNITS")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return [(x / units, y / units) for x, y in points]
    raise Fault(f"{path} has no DIEAREA")


def slabs(outline):
    edges = list(zip(outline, outline[1:] + outline[:1]))
    for (xa, ya), (xb, yb) in edges:
        if xa != xb and ya != yb:
            raise Fault("the outline is not rectilinear")
    ys = sorted({y for _, y in outline})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(xa for (xa, ya), (xb, yb) in edges if xa == xb and min(ya, yb) < middle < max(ya, yb))
        if len(crossings) % 2:
            raise Fault("the outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            pieces.append((left, low, right, high))
    merged = []
    for piece in sorted(pieces):
        last = merged[-1] if merged else None
        if last and (last[0], last[2], last[3]) == (piece[0], piece[2], piece[1]):
            merged[-1] = (last[0], last[1], last[2], piece[3])
        else:
            merged.append(piece)
    return merged


# OBSTRUCTIONS
def trim(text, pieces):
    out = []
    in_obs = False
    rects = 0
    for line in text.splitlines():
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.match(line)
        if in_obs and match:
            rects += 1
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            for left, low, right, high in pieces:
                a, b, c, d = max(x1, left), max(y1, low), min(x2, right), min(y2, high)
                if a < c and b < d:
                    out.append(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;")
            continue
        out.append(line)
    if rects == 0:
        raise Fault("the LEF has no obstruction")
    return "\n".join(out) + "\n", rects


def main():
    args = parse_arguments()
    try:
        pieces = slabs(read_outline(args.def_file))
        text, rects = trim(args.lef.read_text(), pieces)
    except (OSError, Fault) as error:
        print(f"lef_outline: {error}", file=sys.stderr)
        return 2
    args.lef.write_text(text)
    print(f"lef_outline: {rects} obstruction shapes trimmed to {len(pieces)} rectangles of the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
