#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one register's clock pin onto another unit's gated clock.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    clocks = {}
    for flop in flops:
        pin = re.search(r"\.CLK\(([^()]+)\)", flop.group(2))
        if pin:
            clocks.setdefault(pin.group(1).strip(), []).append(flop)
    if len(clocks) < 2:
        print("miswire_clock: fewer than two clock nets on the registers")
        return 1

    def unit(flop):
        return flop.group(1).lstrip("\\").split(".")[0]

    nets = sorted(clocks, key=lambda net: -len(clocks[net]))
    victim = clocks[nets[0]][0]
    other = next((net for net in nets[1:] if all(unit(flop) != unit(victim) for flop in clocks[net])), None)
    if other is None:
        print("miswire_clock: no clock net of another unit")
        return 1
    body = victim.group(0)
    wrong = re.sub(r"\.CLK\(([^()]+)\)", f".CLK({other})", body, count=1)
    open(args.out, "w").write(text.replace(body, wrong, 1))
    print(f"miswire_clock: {victim.group(1)} moved from {nets[0]} to {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
