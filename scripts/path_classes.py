#!/usr/bin/env python3
"""Sorts the worst setup path of each endpoint (flow/path_classes.tcl) into classes: register to register by
the pair of units, macro read and write, input and output ports, and clock gate enables. Prints the count and
the worst slack of each class, worst first, with the count of failing paths beside it. Fails on an empty table or a line it cannot read."""
import argparse
import csv
import sys

HEADER = ["startpoint", "start_master", "endpoint", "end_master", "slack_ps", "launch_arrival_ps"]


def unit(pin):
    name = pin.split("/")[0]
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def kind(master):
    if master == "port":
        return "port"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    return "other"


def path_class(row):
    start, end = kind(row["start_master"]), kind(row["end_master"])
    if start == "port" and end == "port":
        return "port to port"
    if start == "port":
        return f"input port to {unit(row['endpoint'])}"
    if end == "port":
        return f"{unit(row['startpoint'])} to output port"
    if start == "macro":
        return f"macro read, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if end == "macro":
        return f"macro input, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if end == "gate":
        return f"clock gate enable, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if start == "flop" and end == "flop":
        return f"register, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    return f"{start} to {end}, {unit(row['startpoint'])} to {unit(row['endpoint'])}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    args = parser.parse_args()
    classes = {}
    with open(args.table) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != HEADER:
            sys.exit(f"FAIL {args.table}: header {reader.fieldnames}")
        rows = 0
        for line, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL {args.table}:{line}: cannot read {row}")
            rows += 1
            entry = classes.setdefault(path_class(row), [0, 0, slack, row["startpoint"], row["endpoint"]])
            entry[0] += 1
            entry[1] += slack < 0
            if slack < entry[2]:
                entry[2:] = [slack, row["startpoint"], row["endpoint"]]
    if rows == 0:
        sys.exit(f"FAIL {args.table}: no paths")
    print(f"{'class':<44} {'paths':>6} {'failing':>7} {'worst_ps':>9}  worst path")
    for name, (count, failing, worst, start, end) in sorted(classes.items(), key=lambda item: item[1][2]):
        print(f"{name:<44} {count:>6} {failing:>7} {worst:>9.1f}  {start} -> {end}")
    print(f"{'all':<44} {sum(c[0] for c in classes.values()):>6} {sum(c[1] for c in classes.values()):>7}")


if __name__ == "__main__":
    main()
