#!/usr/bin/env python3
import argparse
import csv
import re
import sys

KINDS = ("setup", "hold")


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
                kind: float(row[f"{kind}_ps"]) if row[f"{kind}_ps"] else None for kind in KINDS
            }
    return slacks


def stage_file(text):
    stage, separator, file_name = text.partition("=")
    if not separator or not stage or not file_name:
        raise argparse.ArgumentTypeError(f"expected STAGE=FILE, got '{text}'")
    return stage, file_name


def main():
    parser = argparse.ArgumentParser(
        description="Endpoints that meet a stage's setup or hold margin must not fail after extraction.")
    parser.add_argument("--margins", required=True, nargs="+",
                        help="the technology set-up's stage margins (Tcl), then any block's own, which override them")
    parser.add_argument("--extracted", required=True, help="CSV of endpoint slacks with extracted parasitics")
    parser.add_argument("--stage", type=stage_file, action="append", required=True, metavar="STAGE=FILE",
                        help="CSV of endpoint slacks at a stage (cts, grt), given once for each stage")
    args = parser.parse_args()

    margins = {}
    for file_name in args.margins:
        margins.update(read_margins(file_name))
    after = read_slacks(args.extracted)
    if not after:
        print(f"check_stage_margin: no endpoints in {args.extracted}")
        return 1

    failures = []
    for stage, file_name in args.stage:
        if any((kind, stage) not in margins for kind in KINDS):
            print(f"check_stage_margin: no {stage} margins in {args.margins}")
            return 1
        before = read_slacks(file_name)
        common = sorted(set(before) & set(after))
        if not common:
            print(f"check_stage_margin: no endpoint is in both {file_name} and {args.extracted}")
            return 1
        print(f"{stage}: endpoints in both files {len(common)}, only at {stage} {len(set(before) - set(after))}, "
              f"only after extraction {len(set(after) - set(before))}")
        for kind in KINDS:
            margin = margins[(kind, stage)]
            judged = [name for name in common if before[name][kind] is not None and after[name][kind] is not None
                      and before[name][kind] >= margin]
            failed = [name for name in judged if after[name][kind] < 0]
            print(f"{kind} at {stage}: {len(judged)} endpoints met the margin of {margin:g} ps, "
                  f"{len(failed)} of them fail after extraction")
            for name in failed[:20]:
                print(f"  {name}: {before[name][kind]:.1f} ps at {stage}, {after[name][kind]:.1f} ps extracted")
            if failed:
                failures.append(f"{kind} at {stage}: {len(failed)} endpoints met the {margin:g} ps margin "
                                f"and fail after extraction")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS stage margins")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_stage_margin: cannot read the input: {error}")
        sys.exit(1)
