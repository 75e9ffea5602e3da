#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tech_setup as tech


def layer_rc(rc_file, layer):
    text = Path(rc_file).read_text()
    match = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        raise ValueError(f"no {layer} values in {rc_file}")
    return float(match.group(1)) * 1000.0, float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Repeater distance of the clock trunk from the RC table and Liberty.")
    parser.add_argument("--rc", default="tech/rc.tcl")
    parser.add_argument("--cell", default="BUFx24")
    parser.add_argument("--vt", default="SLVT", choices=sorted(tech.VT_SUFFIX))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--aim", type=float, default=40.0, help="slew aim at each repeater input, ps")
    args = parser.parse_args()

    layers = [layer_rc(args.rc, name) for name in ("M6", "M7")]
    resistance = sum(value[0] for value in layers) / len(layers)
    capacitance = sum(value[1] for value in layers) / len(layers)

    library = tech.invbuf_library(args.vt, args.corner)
    cell = f"{args.cell}_ASAP7_75t_{tech.VT_SUFFIX[args.vt]}"
    block = tech.cell_block(library, cell)
    pin = re.search(r"pin\s*\(\s*A\s*\).*?\n\s*capacitance\s*:\s*([0-9.]+)", block, re.S)
    input_cap = float(pin.group(1))
    transitions = [tech.table(block, kind) for kind in ("rise_transition", "fall_transition")]
    delays = [tech.table(block, kind) for kind in ("cell_rise", "cell_fall")]

    # far-end slew of one segment: the driver's Liberty slew into wire and next input, with the wire's
    # Elmore delay added in quadrature as ln(9) times
    def segment(length):
        load = capacitance * length + input_cap
        driver = max(tech.lookup(table, args.aim, load) for table in transitions)
        elmore = resistance * length * (capacitance * length / 2 + input_cap) / 1000.0
        cell_delay = max(tech.lookup(table, args.aim, load) for table in delays)
        return math.hypot(driver, math.log(9) * elmore), cell_delay, elmore

    distance = 0
    for length in range(1, 1000):
        if segment(length)[0] <= args.aim:
            distance = length
    if distance == 0:
        print(f"clock_repeater: no segment of {cell} meets {args.aim} ps")
        return 1
    slew, cell_delay, elmore = segment(distance)
    print(f"M6/M7 mean: {resistance:.2f} ohm/um, {capacitance:.4f} fF/um; {cell} {args.corner} input {input_cap:.2f} fF")
    print(f"repeater distance {distance} um at a slew aim of {args.aim:.0f} ps: far-end slew {slew:.1f} ps, "
          f"cell {cell_delay:.1f} ps, wire {elmore:.1f} ps, {(cell_delay + elmore) / distance:.3f} ps/um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
