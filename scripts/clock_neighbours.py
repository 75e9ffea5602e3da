#!/usr/bin/env python3
"""Lists the clock nets with wire within a distance of each new enable connection of the metal-only stage, with
their slew before and, given a second table, after the change, and the latest clock sink's insertion."""
import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_changes import POINT, read_def  # noqa: E402

PLACES = re.compile(r"^\s+(\S+) places enable \((\S+) (\S+)\) driver \((\S+) (\S+)\) ce_in \((\S+) (\S+)\)\s*$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_places(path):
    places = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        match = PLACES.match(line)
        if match:
            values = [float(value) for value in match.groups()[1:]]
            places[match.group(1)] = (values[0:2], values[2:4], values[4:6])
    if not places:
        fail(f"{path}: no 'places' line")
    return places


def read_table(path, key, value):
    rows = {}
    try:
        with open(path) as handle:
            for number, row in enumerate(csv.DictReader(handle), start=2):
                try:
                    rows[row[key]] = (float(row[value]), row)
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}:{number}: cannot read")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def clock_boxes(design):
    """Each clock net's wire segments as boxes in microns."""
    boxes = {}
    for name in design["clock_nets"]:
        routing = design["nets"][name][1]
        for segment in routing.split(" NEW "):
            points = []
            previous = None
            for x, y in POINT.findall(segment.split(" RECT ")[0]):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                points.append(previous)
            if points:
                xs = [point[0] / 1000 for point in points]
                ys = [point[1] / 1000 for point in points]
                boxes.setdefault(name, []).append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF before the change")
    parser.add_argument("--plan", required=True, help="the stage's report with a 'places' line per macro")
    parser.add_argument("--nets", required=True, help="clock_tree_nets.csv before the change")
    parser.add_argument("--nets-after", help="clock_tree_nets.csv after the change")
    parser.add_argument("--sinks", required=True, help="clock_sinks.csv before the change")
    parser.add_argument("--sinks-after")
    parser.add_argument("--within-um", type=float, default=0.5)
    args = parser.parse_args()

    design = read_def(args.def_file)
    places = read_places(args.plan)
    boxes = clock_boxes(design)
    if not boxes:
        fail(f"{args.def_file}: no clock net with wire")
    tables = [read_table(args.nets, "net", "slew_ps")]
    if args.nets_after:
        tables.append(read_table(args.nets_after, "net", "slew_ps"))
    faults = 0
    print(f"clock nets within {args.within_um} um of the box from each gate's enable to the nearer end of its access net")
    for macro, (enable, driver, pin) in sorted(places.items()):
        near = min((driver, pin), key=lambda end: abs(end[0] - enable[0]) + abs(end[1] - enable[1]))
        x0, x1 = sorted((enable[0], near[0]))
        y0, y1 = sorted((enable[1], near[1]))
        x0, y0, x1, y1 = x0 - args.within_um, y0 - args.within_um, x1 + args.within_um, y1 + args.within_um
        found = sorted(name for name, shapes in boxes.items()
                       if any(a <= x1 and c >= x0 and b <= y1 and d >= y0 for a, b, c, d in shapes))
        print(f"{macro}: {len(found)} clock nets")
        for name in found:
            slews = []
            for table in tables:
                if name not in table:
                    print(f"FAIL {macro}: clock net {name} has no slew in a table")
                    faults += 1
                    slews.append("-")
                else:
                    slews.append(f"{table[name][0]:.1f} ps")
            kind = tables[0][name][1]["kind"] if name in tables[0] else "-"
            print(f"  {name:28} {kind:8} slew {' -> '.join(slews)}")
    for label, path in (("before", args.sinks), ("after", args.sinks_after)):
        if path:
            sinks = read_table(path, "pin", "late_ps")
            pin, (late, _) = max(sinks.items(), key=lambda item: item[1][0])
            print(f"latest sink {label}: {pin} {late:.1f} ps")
    if faults:
        print(f"FAIL {faults} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
