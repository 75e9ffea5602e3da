#!/usr/bin/env python3
"""Prints the H3 hash rows of the request unit and the reference model, as Verilog localparams (--verilog) or as
rows of an RST list table (--rst)."""
import sys

MASK = (1 << 64) - 1


def splitmix64(state):
    while True:
        state = (state + 0x9E3779B97F4A7C15) & MASK
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        yield z ^ (z >> 31)


def rows():
    gen = splitmix64(0x4950455F48330001)
    return [(next(gen) << 64) | next(gen) for _ in range(34)]


def main():
    form = sys.argv[1] if len(sys.argv) > 1 else "--verilog"
    for i, row in enumerate(rows()):
        if form == "--rst":
            print(f"   * - {i}\n     - ``{row:032x}``")
        else:
            print(f"localparam [127:0] H3_ROW_{i} = 128'h{row:032x};")


if __name__ == "__main__":
    main()
