#!/usr/bin/env python3
"""Writes ImageMagick drawing commands for the wire segments that a metal-only change added, and for the wires of
named clock nets, over a picture of an area of the changed layout."""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_changes import POINT, read_def  # noqa: E402


def segments(routing):
    for part in routing.split(" NEW "):
        part = part.strip().rstrip(";").strip()
        points = []
        previous = None
        for x, y in POINT.findall(part.split(" RECT ")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        if part:
            yield part, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--clock-nets", nargs="*", default=[])
    args = parser.parse_args()
    start = read_def(args.start)
    changed = read_def(args.changed)
    x0, y0, x1, y1 = args.area

    def pixel(point):
        return (point[0] / 1000 - x0) / args.resolution, (y1 - point[1] / 1000) / args.resolution

    def draw(points, colour, width):
        lines = []
        for a, b in zip(points, points[1:]):
            (ax, ay), (bx, by) = pixel(a), pixel(b)
            lines.append(f"stroke {colour} stroke-width {width} line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
        if len(points) == 1:
            px, py = pixel(points[0])
            lines.append(f"stroke {colour} fill {colour} circle {px:.1f},{py:.1f} {px + width:.1f},{py:.1f}")
        return lines

    out = []
    for name in args.clock_nets:
        if name not in changed["nets"]:
            sys.exit(f"FAIL clock net {name} is not in {args.changed}")
        for _, points in segments(changed["nets"][name][1]):
            out += draw(points, "#00e0ff", 4)
    added = 0
    for name, (connections, routing) in changed["nets"].items():
        before = {part for part, _ in segments(start["nets"].get(name, ("", ""))[1])}
        for part, points in segments(routing):
            if part not in before:
                out += draw(points, "#ffe000", 5)
                added += 1
    if not added:
        sys.exit(f"FAIL no added wire between {args.start} and {args.changed}")
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
