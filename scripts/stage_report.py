#!/usr/bin/env python3
"""Text report of one stage of the 1,000 MHz grade from the tables of flow/stage_report.tcl."""
import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_classes import class_lines, read_classes  # noqa: E402

INPUT_HEADER = ["class", "startpoint", "endpoint", "setup_ss_ps", "hold_ff_ps", "hold_cells_ss", "hold_delay_ss_ps",
                "hold_cells_ff", "hold_delay_ff_ps", "capture_pin", "capture_offset_ss_ps", "capture_offset_ff_ps"]
SINK_HEADER = ["pin", "clock", "group", "late_ss_ps", "early_ff_ps", "slew_ss_ps", "port_register"]
REFERENCE_HEADER = ["clock", "reference_pin", "late_ss_ps", "early_ff_ps", "mean_ss_ps", "mean_ff_ps"]
INPUT_CLASSES = ["AXI input", "request input"]


def fail(text):
    sys.exit(f"FAIL {text}")


def read_table(path, header, numbers, optional=()):
    """rows of a CSV with the given header, the named columns as floats; optional ones may be empty (None)"""
    if not os.path.exists(path):
        fail(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != header:
            fail(f"{path}: header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{path}:{line}: cannot read {row}")
            try:
                for column in numbers:
                    if row[column] == "" and column in optional:
                        row[column] = None
                    else:
                        row[column] = float(row[column])
            except ValueError:
                fail(f"{path}:{line}: cannot read {row}")
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def judged(value, target):
    return "meets" if value <= target else "misses"


def input_lines(rows, tree_built):
    lines = [f"{'class':<14} {'paths':>5} {'setup_ps':>9} {'hold_ff_ps':>10} {'cells':>6} {'per_path':>8} "
             f"{'cell_ss_ps':>10} {'cell_ff_ps':>10} {'capture_ss_ps':>16} {'capture_ff_ps':>16}"]
    for name in INPUT_CLASSES:
        group = [row for row in rows if row["class"] == name]
        if not group:
            lines.append(f"{name:<14} {0:>5}")
            continue
        cells_ss = sum(row["hold_cells_ss"] for row in group)
        cells_ff = sum(row["hold_cells_ff"] for row in group)
        per_cell_ss = sum(row["hold_delay_ss_ps"] for row in group) / cells_ss if cells_ss else 0.0
        per_cell_ff = sum(row["hold_delay_ff_ps"] for row in group) / cells_ff if cells_ff else 0.0
        if tree_built:
            offsets_ss = [row["capture_offset_ss_ps"] for row in group]
            offsets_ff = [row["capture_offset_ff_ps"] for row in group]
            capture_ss = f"{min(offsets_ss):+.1f} to {max(offsets_ss):+.1f}"
            capture_ff = f"{min(offsets_ff):+.1f} to {max(offsets_ff):+.1f}"
        else:
            capture_ss = capture_ff = "ideal"
        lines.append(f"{name:<14} {len(group):>5} {min(row['setup_ss_ps'] for row in group):>9.1f} "
                     f"{min(row['hold_ff_ps'] for row in group):>10.1f} {cells_ss:>6.0f} {cells_ss / len(group):>8.2f} "
                     f"{per_cell_ss:>10.1f} {per_cell_ff:>10.1f} {capture_ss:>16} {capture_ff:>16}")
    lines.append("")
    for name in INPUT_CLASSES:
        group = sorted((row for row in rows if row["class"] == name), key=lambda row: row["setup_ss_ps"])
        if group:
            worst = group[0]
            offset = "" if not tree_built else (f", capture clock {worst['capture_offset_ss_ps']:+.1f} ps at SS and "
                                                f"{worst['capture_offset_ff_ps']:+.1f} ps at FF")
            lines.append(f"worst {name}: {worst['startpoint']} -> {worst['endpoint']}, setup {worst['setup_ss_ps']:.1f} ps, "
                         f"hold {worst['hold_ff_ps']:.1f} ps, hold cells {worst['hold_cells_ss']:.0f} "
                         f"({worst['hold_delay_ss_ps']:.1f} ps at SS, {worst['hold_delay_ff_ps']:.1f} ps at FF){offset}")
    return lines


def clock_lines(sinks, reference, args):
    core = [row for row in sinks if row["clock"] == "core_clk"]
    registers = [row for row in core if row["group"] != "macro"]
    if not registers:
        fail("no core_clk register in the clock sinks")
    latest = max(core, key=lambda row: row["late_ss_ps"])
    earliest = min(registers, key=lambda row: row["late_ss_ps"])
    last = max(registers, key=lambda row: row["late_ss_ps"])
    skew = last["late_ss_ps"] - earliest["late_ss_ps"]
    slowest = max(sinks, key=lambda row: row["slew_ss_ps"])
    over = sorted((row for row in sinks if row["group"] != "macro" and row["slew_ss_ps"] > args.max_slew_ps),
                  key=lambda row: -row["slew_ss_ps"])
    mean_ss = statistics.mean(row["late_ss_ps"] for row in registers)
    mean_ff = statistics.mean(row["early_ff_ps"] for row in registers)
    ports = [row for row in registers if row["port_register"] == 1]
    if not ports:
        fail("no port register among the clock sinks")
    far_ss = max(ports, key=lambda row: abs(row["late_ss_ps"] - mean_ss))
    far_ff = max(ports, key=lambda row: abs(row["early_ff_ps"] - mean_ff))
    window_ss = abs(far_ss["late_ss_ps"] - mean_ss)
    window_ff = abs(far_ff["early_ff_ps"] - mean_ff)
    figures = [
        ("insertion, latest sink at SS", latest["late_ss_ps"], args.max_insertion_ps, latest["pin"]),
        ("skew of the registers at SS", skew, args.max_skew_ps, f"{earliest['pin']} to {last['pin']}"),
        ("worst clock-pin slew at SS", slowest["slew_ss_ps"], args.max_slew_ps, slowest["pin"]),
        (f"port registers from the mean at SS", window_ss, args.port_window_ps, far_ss["pin"]),
        (f"port registers from the mean at FF", window_ff, args.port_window_ps, far_ff["pin"]),
    ]
    lines = [f"reference register {reference['reference_pin']}: late {reference['late_ss_ps']:.1f} ps at SS, "
             f"early {reference['early_ff_ps']:.1f} ps at FF",
             f"mean arrival of the {len(registers)} core_clk registers: late {mean_ss:.1f} ps at SS, early "
             f"{mean_ff:.1f} ps at FF (midway between early and late, as the constraints take it: "
             f"{reference['mean_ss_ps']:.1f} ps at SS, {reference['mean_ff_ps']:.1f} ps at FF)",
             f"{len(ports)} port registers", "",
             f"{'figure':<36} {'ps':>8} {'target':>7}  {'':<6}  pin"]
    misses = 0
    for name, value, target, where in figures:
        verdict = judged(value, target)
        misses += verdict == "misses"
        lines.append(f"{name:<36} {value:>8.1f} {target:>7.0f}  {verdict:<6}  {where}")
    if over:
        lines.append(f"register clock pins over {args.max_slew_ps:g} ps at SS: {len(over)}")
        lines.extend(f"  {row['pin']} {row['slew_ss_ps']:.1f} ps" for row in over)
    else:
        lines.append(f"no register clock pin is over {args.max_slew_ps:g} ps at SS")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=["place", "cts", "grt", "final"])
    parser.add_argument("--dir", required=True, help="folder of the stage tables")
    parser.add_argument("--limit-ps", type=float, required=True, help="slack limit of the path class table")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--max-slew-ps", type=float, required=True)
    parser.add_argument("--port-window-ps", type=float, required=True)
    args = parser.parse_args()
    tree_built = args.stage != "place"

    classes_table = os.path.join(args.dir, f"{args.stage}.csv")
    if not os.path.exists(classes_table):
        fail(f"{classes_table}: missing")
    classes = read_classes(classes_table)
    offsets = ["capture_offset_ss_ps", "capture_offset_ff_ps"]
    inputs = read_table(os.path.join(args.dir, f"{args.stage}_inputs.csv"), INPUT_HEADER,
                        ["setup_ss_ps", "hold_ff_ps", "hold_cells_ss", "hold_delay_ss_ps", "hold_cells_ff",
                         "hold_delay_ff_ps"] + offsets, optional=() if tree_built else offsets)

    lines = [f"Stage report of the 1,000 MHz grade at {args.stage}", "",
             f"Path classes, worst setup path at SS of each endpoint below {args.limit_ps:g} ps"]
    lines += class_lines(classes, args.limit_ps)
    lines += ["", f"The {len(inputs)} worst core-clock input paths at SS, hold cells and capture clocks. Hold "
              "cell delays are per cell, at SS on the setup path and at FF on the hold path from the same port to "
              "the same register. The capture clock is the register's arrival minus the reference register's "
              "(late at SS, early at FF)."]
    lines += input_lines(inputs, tree_built)

    misses = 0
    lines += ["", "Clock"]
    if tree_built:
        sinks = read_table(os.path.join(args.dir, f"{args.stage}_clock_sinks.csv"), SINK_HEADER,
                           ["late_ss_ps", "early_ff_ps", "slew_ss_ps", "port_register"])
        reference = read_table(os.path.join(args.dir, f"{args.stage}_reference.csv"), REFERENCE_HEADER,
                               ["late_ss_ps", "early_ff_ps", "mean_ss_ps", "mean_ff_ps"])
        if len(reference) != 1 or reference[0]["clock"] != "core_clk":
            fail(f"{args.stage}_reference.csv: expected the one row of core_clk")
        clock, misses = clock_lines(sinks, reference[0], args)
        lines += clock
    else:
        lines.append("the clock is ideal at placement, so there are no clock figures")

    lines += ["", f"clock targets missed: {misses}" if misses else
              ("all clock targets met" if tree_built else "no clock targets at placement")]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
