#!/usr/bin/env python3
"""Replaces the writer's stamp on the first line of each hand-off view with the project's own header."""
import argparse
import sys
from pathlib import Path

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".sdc": ("# ", "")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="text that marks the writer's first line")
    parser.add_argument("--header", required=True)
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()
    status = 0
    for path in arguments.files:
        if path.suffix not in COMMENTS:
            print(f"view_header: no comment form for {path}", file=sys.stderr)
            status = 1
            continue
        lines = path.read_text().split("\n")
        if arguments.stamp not in lines[0]:
            print(f"view_header: the first line of {path} has no writer's stamp", file=sys.stderr)
            status = 1
            continue
        start, end = COMMENTS[path.suffix]
        lines[0] = f"{start}{arguments.header}{end}"
        path.write_text("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
