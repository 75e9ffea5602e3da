#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read_margins(file_name):
    margins = {}
    with open(file_name) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+::(setup|hold)_margin\((\w+)\)\s+([-0-9.]+)", line)
            if match:
                margins[(match.group(1), match.group(2))] = float(match.group(3))
    return margins


def read_slacks(file_name):
    slacks = {}
    with open(file_name, newline="") as handle:
        for row in csv.DictReader(handle):
            slacks[row["endpoint"]] = {
                kind: float(row[f"{kind}_ps"]) if row[f"{kind}_ps"] else None for kind in ("setup", "hold")
            }
    return slacks


def main():
    parser = argparse.ArgumentParser(
        description="Endpoints that met their clock-tree-stage margin must not fail after extraction.")
    parser.add_argument("cts", help="CSV of endpoint slacks after the clock tree stage")
    parser.add_argument("extracted", help="CSV of endpoint slacks with extracted parasitics")
    parser.add_argument("--margins", required=True, help="the technology set-up's stage margins (Tcl)")
    parser.add_argument("--stage", default="cts")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    if ("setup", args.stage) not in margins or ("hold", args.stage) not in margins:
        print(f"check_stage_margin: no {args.stage} margins in {args.margins}")
        return 1
    before = read_slacks(args.cts)
    after = read_slacks(args.extracted)
    common = sorted(set(before) & set(after))
    if not common:
        print("check_stage_margin: no endpoint is in both files")
        return 1

    failures = []
    for kind in ("setup", "hold"):
        margin = margins[(kind, args.stage)]
        judged = [name for name in common
                  if before[name][kind] is not None and after[name][kind] is not None and before[name][kind] >= margin]
        failed = [name for name in judged if after[name][kind] < 0]
        print(f"{kind}: {len(judged)} endpoints met the {args.stage} margin of {margin:.0f} ps, "
              f"{len(failed)} of them fail after extraction")
        for name in failed[:20]:
            print(f"  {name}: {before[name][kind]:.1f} ps after the clock tree, {after[name][kind]:.1f} ps extracted")
        failures.extend(failed)
    print(f"endpoints in both files {len(common)}, only after the clock tree {len(set(before) - set(after))}, "
          f"only after extraction {len(set(after) - set(before))}")
    if failures:
        print(f"FAIL {len(failures)} endpoints met their clock-tree-stage margin and fail after extraction")
        return 1
    print("PASS stage margins")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_stage_margin: cannot read the input: {error}")
        sys.exit(1)
