#!/usr/bin/env python3
"""Writes the signal pins of a routed DEF as place_pin commands, so that a later implementation on the same
outline puts every pin where the DEF has it."""
import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--header", required=True, help="first comment line of the table")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"FAIL {args.def_file}: no units or no PINS section")
    scale = float(units.group(1))
    lines = [f"# {args.header}"]
    count = 0
    for match in PIN.finditer(pins.group(2)):
        name, body = match.group(1), match.group(3)
        if "+ SPECIAL" in body:
            continue
        shapes = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(shapes) != 1 or not placed:
            sys.exit(f"FAIL {name}: {len(shapes)} shapes, placed {bool(placed)}")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, orient = placed.groups()
        if orient != "N":
            sys.exit(f"FAIL {name}: orientation {orient}")
        left, bottom = int(x) + int(x1), int(y) + int(y1)
        right, top = int(x) + int(x2), int(y) + int(y2)
        centre = ((left + right) / 2 / scale, (bottom + top) / 2 / scale)
        size = ((right - left) / scale, (top - bottom) / scale)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:g} {centre[1]:g}}} "
                     f"-pin_size {{{size[0]:g} {size[1]:g}}}")
        count += 1
    if count == 0:
        sys.exit(f"FAIL {args.def_file}: no signal pins")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
