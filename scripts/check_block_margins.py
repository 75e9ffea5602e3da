#!/usr/bin/env python3
"""A block's own stage margins may raise the generated ones and never lower them. Every margin in each block
file must name a stage and kind that the generated file has, and be at least the generated value. Fails on
a line of either file that sets something else, and on a file without margins."""
import argparse
import re
import sys

MARGIN = re.compile(r"\s*set\s+::(setup|hold)_margin\((\w+)\)\s+(-?[0-9.]+)\s*$")


def read(file_name):
    margins = {}
    for number, line in enumerate(open(file_name), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = MARGIN.match(line)
        if not match:
            sys.exit(f"FAIL {file_name}:{number}: not a stage margin: {text}")
        margins[(match.group(1), match.group(2))] = float(match.group(3))
    if not margins:
        sys.exit(f"FAIL {file_name}: no margins")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generated", required=True)
    parser.add_argument("block", nargs="*")
    args = parser.parse_args()
    generated = read(args.generated)
    failures = 0
    for file_name in args.block:
        for (kind, stage), value in sorted(read(file_name).items()):
            if (kind, stage) not in generated:
                print(f"FAIL {kind} at {stage}: {file_name} sets a margin that {args.generated} lacks")
                failures += 1
            elif value < generated[(kind, stage)]:
                print(f"FAIL {kind} at {stage}: {file_name} lowers {generated[(kind, stage)]:g} ps to {value:g} ps")
                failures += 1
            else:
                print(f"{kind} at {stage}: {value:g} ps, generated {generated[(kind, stage)]:g} ps")
    if failures:
        return 1
    print(f"PASS block margins: {len(args.block)} files, none lower a generated margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
