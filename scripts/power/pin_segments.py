#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


class Fault(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Cut the long supply pin shapes of a block's LEF into segments.")
    parser.add_argument("lef", type=Path, help="LEF abstract, rewritten in place")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--length", type=float, default=10.8, help="segment length, um")
    parser.add_argument("--cuts", nargs="+", default=[], metavar="NET=OFFSET",
                        help="cut positions of a net, offset plus multiples of the length in the block's own "
                             "coordinates, um (default: the segments share the strap evenly)")
    parser.add_argument("--end", type=float, default=1.0, help="shortest end segment, um")
    return parser.parse_args()


def cut(low, high, length, offset, end):
    if offset is None:
        count = max(1, int((high - low) / length + 0.999999))
        step = (high - low) / count
        inner = [round(low + step * index, 3) for index in range(1, count)]
    else:
        first = offset + length * int((low - offset) // length)
        inner = []
        position = first
        while position < high - end:
            if position > low + end:
                inner.append(round(position, 3))
            position += length
    edges = [low] + inner + [high]
    return list(zip(edges, edges[1:]))


def rewrite(text, nets, layer, length, offsets, end):
    lines = text.splitlines()
    out = []
    pin = None
    current_layer = None
    counts = {net: [0, 0] for net in nets}
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, current_layer = words[1], None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin in counts and words[:1] == ["LAYER"]:
            current_layer = words[1]
        match = RECT.match(line)
        if pin in counts and current_layer == layer and match:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            if "MASK" in words:
                raise Fault(f"PIN {pin}: a masked {layer} shape is not handled")
            counts[pin][0] += 1
            horizontal = (x2 - x1) >= (y2 - y1)
            low, high = (x1, x2) if horizontal else (y1, y2)
            for start, stop in cut(low, high, length, offsets.get(pin), end):
                counts[pin][1] += 1
                if horizontal:
                    out.append(f"{indent}RECT  {start:.3f} {y1:.3f} {stop:.3f} {y2:.3f} ;")
                else:
                    out.append(f"{indent}RECT  {x1:.3f} {start:.3f} {x2:.3f} {stop:.3f} ;")
            continue
        out.append(line)
    for net, (shapes, segments) in counts.items():
        if shapes == 0:
            raise Fault(f"no {layer} shape in PIN {net}")
    return "\n".join(out) + "\n", counts


def main():
    args = parse_arguments()
    try:
        if args.length <= 0:
            raise Fault("the segment length must be positive")
        offsets = {}
        for item in args.cuts:
            net, _, value = item.partition("=")
            if net not in args.nets or not value:
                raise Fault(f"--cuts {item}: expected NET=OFFSET for one of {' '.join(args.nets)}")
            offsets[net] = float(value)
        text, counts = rewrite(args.lef.read_text(), args.nets, args.layer, args.length, offsets, args.end)
    except (OSError, Fault) as error:
        print(f"pin_segments: {error}", file=sys.stderr)
        return 2
    args.lef.write_text(text)
    for net, (shapes, segments) in counts.items():
        print(f"pin_segments: {net} {shapes} {args.layer} shapes cut into {segments}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
