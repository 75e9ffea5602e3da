#!/usr/bin/env python3
"""Liberty views of the block against flat timing of the routed block: writes the wrapper top, and compares the
port tables of the two sides."""
import argparse
import csv
import re
import sys
from pathlib import Path

FIGURES = ["setup_slack", "hold_slack", "max_arrival", "min_arrival"]


def wrapper(arguments):
    text = arguments.netlist.read_text()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module or module.group(1) != arguments.top:
        sys.exit(f"check_liberty: no module {arguments.top} in {arguments.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(3), re.M)
    if not declarations:
        sys.exit(f"check_liberty: module {arguments.top} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"// top for the Liberty check, written by scripts/check_liberty.py from {arguments.netlist.name}",
             f"module {arguments.top}_liberty_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {arguments.top} u_{arguments.top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    print("\n".join(lines))


def read_table(path):
    if not path.exists():
        sys.exit(f"check_liberty: missing table {path}")
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "direction"] + FIGURES:
            sys.exit(f"check_liberty: unexpected header in {path}: {reader.fieldnames}")
        for row in reader:
            values = {}
            for figure in FIGURES:
                text = row[figure]
                if text == "":
                    values[figure] = None
                else:
                    try:
                        values[figure] = float(text)
                    except ValueError:
                        sys.exit(f"check_liberty: cannot read {figure} '{text}' of {row['port']} in {path}")
            rows[row["port"]] = (row["direction"], values)
    if not rows:
        sys.exit(f"check_liberty: {path} has no ports")
    return rows


def compare(arguments):
    status = 0
    print(f"Liberty view against flat timing, tolerance {arguments.tolerance:.1f} ps")
    if arguments.apart:
        print(f"setup not compared at {', '.join(arguments.apart)}: a maximum delay from the pin that ignores "
              "clock latency bounds them flat, and a Liberty view folds the latency into its setup arc")
    print(f"{'corner':8} {'figure':12} {'ports':>6} {'none':>5} {'worst diff (ps)':>16}  port")
    for corner in arguments.corners:
        flat = read_table(arguments.work / f"flat_{corner}.csv")
        model = read_table(arguments.work / f"model_{corner}.csv")
        if set(flat) != set(model):
            print(f"FAIL {corner}: ports differ: {sorted(set(flat) ^ set(model))[:10]}")
            status = 1
        compared = 0
        for figure in FIGURES:
            count, empty, worst, worst_port = 0, 0, 0.0, "-"
            for port in sorted(set(flat) & set(model)):
                if figure == "setup_slack" and port in arguments.apart:
                    continue
                a, b = flat[port][1][figure], model[port][1][figure]
                if a is None and b is None:
                    empty += 1
                    continue
                if a is None or b is None:
                    print(f"FAIL {corner} {figure} {port}: flat {a}, Liberty {b}")
                    status = 1
                    continue
                count += 1
                if abs(a - b) > abs(worst):
                    worst, worst_port = b - a, port
            compared += count
            print(f"{corner:8} {figure:12} {count:6d} {empty:5d} {worst:16.2f}  {worst_port}")
            if abs(worst) > arguments.tolerance:
                print(f"FAIL {corner} {figure}: {worst_port} differs by {worst:.2f} ps")
                status = 1
        if compared == 0:
            print(f"FAIL {corner}: no figure was compared")
            status = 1
    print("PASS" if status == 0 else "FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("wrapper")
    w.add_argument("netlist", type=Path)
    w.add_argument("--top", default="ipe")
    c = sub.add_parser("compare")
    c.add_argument("work", type=Path)
    c.add_argument("--corners", nargs="+", default=["slow", "fast"])
    c.add_argument("--tolerance", type=float, required=True)
    c.add_argument("--apart", nargs="*", default=[], help="ports whose setup check the view cannot express")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        wrapper(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
