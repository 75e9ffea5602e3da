#!/usr/bin/env python3
"""Compares the committed technology set-up with the one that make tech generated from an empty work folder."""
import argparse
import difflib
import sys
from pathlib import Path


def files(folder):
    if not folder.is_dir():
        sys.exit(f"check_tech: no folder {folder}")
    found = {path.relative_to(folder).as_posix(): path for path in folder.rglob("*") if path.is_file()}
    if not found:
        sys.exit(f"check_tech: {folder} holds no file")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", type=Path, required=True)
    parser.add_argument("--committed", type=Path, required=True)
    arguments = parser.parse_args()
    generated, committed = files(arguments.generated), files(arguments.committed)
    status = 0
    for name in sorted(set(generated) | set(committed)):
        if name not in committed:
            print(f"FAIL {name}: generated, not committed")
            status = 1
        elif name not in generated:
            print(f"FAIL {name}: committed, not generated")
            status = 1
        elif generated[name].read_bytes() != committed[name].read_bytes():
            print(f"FAIL {name}: committed file differs from the generated one")
            diff = difflib.unified_diff(generated[name].read_text().splitlines(), committed[name].read_text().splitlines(),
                                        "generated", "committed", lineterm="", n=0)
            for line in list(diff)[:12]:
                print(f"    {line}")
            status = 1
        else:
            print(f"ok   {name}")
    print("PASS: tech/ equals make tech from an empty work folder" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
