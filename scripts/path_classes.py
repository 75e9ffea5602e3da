#!/usr/bin/env python3
"""Sorts the worst setup path of each endpoint (flow/path_classes.tcl) into classes, and prints the count, the
failing paths and the worst slack of each class."""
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


def port_group(port, direction):
    name = port.split("[")[0]
    if name.startswith("axi_"):
        return f"AXI {direction}"
    if name.startswith("scan_"):
        return f"scan {direction}"
    if name.startswith("ring_"):
        return f"ring {direction}"
    if name.startswith(("req_", "res_")):
        return "request input" if direction == "input" else "result output"
    return f"{name} {direction}"


def path_class(row):
    start, end = kind(row["start_master"]), kind(row["end_master"])
    if start == "port" and end == "port":
        return "port to port"
    if start == "port":
        return f"{port_group(row['startpoint'], 'input')} to {unit(row['endpoint'])}"
    if end == "port":
        return f"{unit(row['startpoint'])} to {port_group(row['endpoint'], 'output')}"
    if start == "macro":
        return f"macro read, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if end == "macro":
        return f"macro input, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if end == "gate":
        return f"clock gate enable, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    if start == "flop" and end == "flop":
        return f"register, {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    return f"{start} to {end}, {unit(row['startpoint'])} to {unit(row['endpoint'])}"


def read_classes(table):
    """{class: [paths, failing, worst slack, startpoint, endpoint]} of a table"""
    classes = {}
    with open(table) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != HEADER:
            sys.exit(f"FAIL {table}: header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL {table}:{line}: cannot read {row}")
            entry = classes.setdefault(path_class(row), [0, 0, slack, row["startpoint"], row["endpoint"]])
            entry[0] += 1
            entry[1] += slack < 0
            if slack < entry[2]:
                entry[2:] = [slack, row["startpoint"], row["endpoint"]]
    return classes


def class_lines(classes, limit):
    if not classes:
        limit_text = f" below the {limit:g} ps limit" if limit is not None else ""
        return [f"no endpoint has setup slack{limit_text}, so the table is empty"]
    lines = [f"{'class':<44} {'paths':>6} {'failing':>7} {'worst_ps':>9}  worst path"]
    for name, (count, failing, worst, start, end) in sorted(classes.items(), key=lambda item: item[1][2]):
        lines.append(f"{name:<44} {count:>6} {failing:>7} {worst:>9.1f}  {start} -> {end}")
    lines.append(f"{'all':<44} {sum(c[0] for c in classes.values()):>6} {sum(c[1] for c in classes.values()):>7}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--limit-ps", type=float, help="slack limit of the table, named when it is empty")
    args = parser.parse_args()
    print("\n".join(class_lines(read_classes(args.table), args.limit_ps)))


if __name__ == "__main__":
    main()
