#!/usr/bin/env python3
import argparse
import csv
import math
import sys


def read_hold(file_name):
    slacks = {}
    with open(file_name, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["hold_ps"]:
                slacks[row["endpoint"]] = float(row["hold_ps"])
    return slacks


def stage_file(text):
    stage, separator, file_name = text.partition("=")
    if not separator or not stage or not file_name:
        raise argparse.ArgumentTypeError(f"expected STAGE=FILE, got '{text}'")
    return stage, file_name


def endpoint_class(name):
    if name.endswith("/SI"):
        return "scan input"
    if "macro/" in name:
        return "macro input"
    return "other"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(
        description="Hold margin of each stage from a run without hold repair: the smallest stage slack above "
                    "which no endpoint fails after extraction, plus an allowance.")
    parser.add_argument("--extracted", required=True, help="CSV of endpoint slacks with extracted parasitics")
    parser.add_argument("--stage", type=stage_file, action="append", required=True, metavar="STAGE=FILE")
    parser.add_argument("--allowance", type=float, required=True, help="ps added to the measured margin")
    parser.add_argument("--window", type=float, default=20.0,
                        help="ps above zero stage slack in which the least change is reported, for the allowance")
    args = parser.parse_args()

    after = read_hold(args.extracted)
    if not after:
        print(f"hold_margins: no hold slacks in {args.extracted}")
        return 1
    failing = {name for name, slack in after.items() if slack < 0}

    rows = []
    for stage, file_name in args.stage:
        before = read_hold(file_name)
        common = sorted(set(before) & set(after))
        if not common:
            print(f"hold_margins: no endpoint is in both {file_name} and {args.extracted}")
            return 1
        print(f"{stage}: hold slack after extraction less the slack at {stage}, ps")
        print(f"  {'endpoints':<12} {'count':>6} {'median':>7} {'5th pct':>8} {'1st pct':>8} {'least':>7}")
        for kind in ("scan input", "macro input", "other", "all"):
            changes = [after[name] - before[name] for name in common if kind in ("all", endpoint_class(name))]
            if changes:
                print(f"  {kind:<12} {len(changes):>6} {percentile(changes, 0.5):>7.1f} {percentile(changes, 0.05):>8.1f} "
                      f"{percentile(changes, 0.01):>8.1f} {min(changes):>7.1f}")
        near = [after[name] - before[name] for name in common if 0 <= before[name] < args.window]
        if near:
            print(f"  least change of the {len(near)} endpoints with 0 to {args.window:g} ps at {stage}: {min(near):.1f} ps")
        failed = [name for name in common if name in failing]
        worst = max(failed, key=lambda name: before[name]) if failed else None
        largest = before[worst] if worst else None
        measured = max(0.0, math.floor(largest) + 1.0) if worst else 0.0
        if worst:
            print(f"  largest {stage} slack of an endpoint that fails after extraction: {worst} "
                  f"{largest:.1f} ps at {stage}, {after[worst]:.1f} ps extracted")
        rows.append((stage, len(common), len(failed), largest, measured + args.allowance))

    print()
    print(f"{'stage':<6} {'endpoints':>9} {'failing after extraction':>25} {'largest stage slack of a failing one':>37} "
          f"{'margin':>7}")
    for stage, count, failed, largest, margin in rows:
        largest_text = f"{largest:.1f} ps" if largest is not None else "none"
        print(f"{stage:<6} {count:>9} {failed:>25} {largest_text:>37} {margin:>4.0f} ps")
    print(f"margin: the next whole ps above the largest stage slack of a failing endpoint, at least 0, "
          f"plus {args.allowance:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"hold_margins: cannot read the input: {error}")
        sys.exit(1)
