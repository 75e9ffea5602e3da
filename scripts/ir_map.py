#!/usr/bin/env python3
"""Where the static IR drop of a sign-off run lies, per rail and per bin of the core, and which instances draw
the current there; with two sign-off output folders, how the second differs from the first."""
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macro", "clock", "hold", "slvt", "logic"]
GROUND_NETS = {"VSS", "GND"}


class ReadError(Exception):
    pass


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{path}:{line}: cannot read number {text!r}") from None
    if not math.isfinite(value):
        raise ReadError(f"{path}:{line}: cannot read number {text!r}")
    return value


def table(path, header, delimiter=","):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        if next(reader, None) != header:
            raise ReadError(f"{path}:1: cannot read header")
        count = 0
        for row in reader:
            if len(row) != len(header):
                raise ReadError(f"{path}:{reader.line_num}: cannot read line of {len(row)} fields")
            count += 1
            yield reader.line_num, row
    if count == 0:
        raise ReadError(f"{path}: no rows")


def kind(name, cell):
    if re.fullmatch(r"u_\w+\.macro", name) or cell.startswith("fakeram"):
        return "macro"
    if name.startswith(("clkbuf", "clock_", "skew_", "macro_clock")) or cell.startswith("ICG"):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if cell.endswith("_SL"):
        return "slvt"
    return "logic"


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"{path}: no such file")
        name = None
        with open(path) as handle:
            for line, text in enumerate(handle, start=1):
                words = text.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    if len(words) != 5 or words[2] != "BY":
                        raise ReadError(f"{path}:{line}: cannot read SIZE")
                    sizes[name] = (number(words[1], path, line), number(words[3], path, line))
                    name = None
        if not sizes:
            raise ReadError(f"{path}: no MACRO with a SIZE")
    return sizes


class Bins:
    def __init__(self, area, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = area
        self.columns, self.rows = columns, rows
        self.width = (self.x1 - self.x0) / columns
        self.height = (self.y1 - self.y0) / rows

    def of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.height)))
        return column, row

    def share(self, x, y, width, height):
        """The part of a box centred on x, y that falls in each bin."""
        parts = {}
        left, bottom = x - width / 2, y - height / 2
        for column in range(self.columns):
            for row in range(self.rows):
                x0 = max(left, self.x0 + column * self.width)
                x1 = min(left + width, self.x0 + (column + 1) * self.width)
                y0 = max(bottom, self.y0 + row * self.height)
                y1 = min(bottom + height, self.y0 + (row + 1) * self.height)
                if x1 > x0 and y1 > y0:
                    parts[(column, row)] = (x1 - x0) * (y1 - y0) / (width * height)
        return parts or {self.of(x, y): 1.0}

    def label(self, column, row):
        return f"c{column}r{row}"

    def span(self, column, row):
        x = self.x0 + column * self.width
        y = self.y0 + row * self.height
        return f"x {x:.0f}-{x + self.width:.0f}, y {y:.0f}-{y + self.height:.0f}"


class Rail:
    """One supply net of one sign-off output folder."""

    def __init__(self, folder, net, supply):
        self.net = net
        self.nominal = 0.0 if net in GROUND_NETS else supply
        self.nodes = []
        self.instances = {}
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        for line, row in table(path, VOLTAGE_HEADER):
            x, y, volts = (number(text, path, line) for text in row[3:6])
            drop = volts - self.nominal if self.nominal == 0.0 else self.nominal - volts
            # the solver escapes brackets in names, and the power table does not
            name = row[0].replace("\\", "")
            self.nodes.append((x, y, drop, name))
            if name not in self.instances or drop > self.instances[name][2]:
                self.instances[name] = (x, y, drop)
        self.vias = {}
        self.bounds = [math.inf, math.inf, -math.inf, -math.inf]
        path = os.path.join(folder, "ir", f"{net}.current.csv")
        for line, row in table(path, CURRENT_HEADER):
            x0, y0, x1, y1, amps = (number(row[index], path, line) for index in (1, 2, 4, 5, 6))
            self.bounds = [min(self.bounds[0], x0, x1), min(self.bounds[1], y0, y1),
                           max(self.bounds[2], x0, x1), max(self.bounds[3], y0, y1)]
            if row[0] != row[3]:
                self.vias.setdefault(f"{row[0]}-{row[3]}", []).append((x0, y0, amps))

    def worst(self):
        return max(self.nodes, key=lambda node: node[2])

    def extent(self):
        return tuple(self.bounds)


class Run:
    def __init__(self, folder, nets, supply, config, sizes):
        self.folder = folder
        self.sizes = sizes
        self.supply = supply
        self.rails = {net: Rail(folder, net, supply) for net in nets}
        macro_mw = {}
        if config:
            if not os.path.isfile(config):
                raise ReadError(f"{config}: no such file")
            with open(config, "rb") as handle:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        self.power = {}
        path = os.path.join(folder, "power", "instances.tsv")
        for line, row in table(path, POWER_HEADER, delimiter="\t"):
            watts = number(row[5], path, line) + macro_mw.get(row[1], 0.0) / 1000
            self.power[row[0]] = (kind(row[0], row[1]), watts, row[1])
        self.total_w = sum(entry[1] for entry in self.power.values())

        # a configuration that is not the run's own gives the macros the wrong added power
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            raise ReadError(f"{path}: no such file")
        with open(path) as handle:
            try:
                reported = json.load(handle)["figures"]["power_mw"]
            except (ValueError, KeyError, TypeError):
                raise ReadError(f"{path}: cannot read figures.power_mw") from None
        if abs(self.total_w * 1000 - reported) > 0.005 * reported:
            raise ReadError(f"{folder}: instance power {self.total_w * 1000:.2f} mW against sign-off's "
                            f"{reported:.2f} mW; check --config")

    def currents(self, net, bins):
        """mA per bin and kind, from each instance's power at its node on the net."""
        rail = self.rails[net]
        grid = {}
        missing = []
        for name, (group, watts, cell) in self.power.items():
            if watts == 0.0:
                continue
            if name not in rail.instances:
                missing.append((name, watts))
                continue
            x, y, _ = rail.instances[name]
            # the solver gives a macro one node at its centre; its current is spread over its outline instead
            if cell in self.sizes:
                parts = bins.share(x, y, *self.sizes[cell])
            else:
                parts = {bins.of(x, y): 1.0}
            for place, part in parts.items():
                grid.setdefault(place, dict.fromkeys(KINDS, 0.0))[group] += part * watts / self.supply * 1000
        return grid, missing

    def via_currents(self, net, layers, bins):
        grid = {}
        for x, y, amps in self.rails[net].vias.get(layers, []):
            place = bins.of(x, y)
            grid[place] = grid.get(place, 0.0) + amps * 1000
        return grid

    def drops(self, net, bins):
        grid = {}
        for x, y, drop, _ in self.rails[net].nodes:
            place = bins.of(x, y)
            grid[place] = max(grid.get(place, 0.0), drop * 1000)
        return grid


def print_map(title, bins, values, digits=2):
    print(title)
    print("      " + "".join(f"{'c' + str(column):>8}" for column in range(bins.columns)))
    for row in reversed(range(bins.rows)):
        cells = "".join(f"{values.get((column, row), 0.0):8.{digits}f}" for column in range(bins.columns))
        print(f"  r{row:<3}{cells}")
    print()


def worst_line(run, net, bins):
    rail = run.rails[net]
    x, y, drop, name = rail.worst()
    share = drop / run.supply * 100
    return (f"{net}: worst drop {drop * 1000:.2f} mV ({share:.2f} % of {run.supply:.2f} V) at {name} "
            f"({x:.2f}, {y:.2f}) in bin {bins.label(*bins.of(x, y))}")


def rail_detail(run, net):
    """The worst node's own rail: the nearest via stack on it, the drop there and the cells between the two."""
    rail = run.rails[net]
    x, y, drop, _ = rail.worst()
    stacks = [(stack_x, amps) for stack_x, stack_y, amps in rail.vias.get("M2-M3", []) if abs(stack_y - y) < 0.001]
    if not stacks:
        return [f"    no M2-M3 via on the rail at y {y:.2f}"]
    stack_x, amps = min(stacks, key=lambda stack: abs(stack[0] - x))
    row = [(node[0], node[2]) for node in rail.nodes if abs(node[1] - y) < 0.001]
    at_stack = min(row, key=lambda node: abs(node[0] - stack_x))[1]
    lines = [f"    nearest M2-M3 via on its rail at x {stack_x:.2f}, {abs(stack_x - x):.2f} um away with "
             f"{amps * 1000:.3f} mA; drop there {at_stack * 1000:.2f} mV, {(drop - at_stack) * 1000:.2f} mV "
             f"along the rail"]
    low, high = min(stack_x, x) - 1.0, max(stack_x, x) + 1.0
    cells = []
    for name, (node_x, node_y, _) in rail.instances.items():
        if abs(node_y - y) < 0.001 and low <= node_x <= high and run.power.get(name, (0, 0.0))[1] > 0:
            group, watts, cell = run.power[name]
            cells.append((watts / run.supply * 1000, name, cell, group, node_x))
    for current, name, cell, group, node_x in sorted(cells, reverse=True)[:4]:
        lines.append(f"    {current:.4f} mA {name} ({cell}, {group}) at x {node_x:.2f}")
    return lines


def drop_near(run, net, x, y):
    node = min(run.rails[net].nodes, key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)
    return node[2]


def kind_totals(grid):
    totals = dict.fromkeys(KINDS, 0.0)
    for cell in grid.values():
        for group in KINDS:
            totals[group] += cell[group]
    return totals


def check_missing(run, net, missing):
    if missing:
        lost = sum(watts for _, watts in missing) * 1000
        names = ", ".join(name for name, _ in missing[:5])
        raise ReadError(f"{run.folder}: {len(missing)} instances with power have no node on {net} "
                        f"({lost:.3f} mW), first {names}")


def report(run, bins, args):
    print(f"sign-off output {run.folder}, {run.total_w * 1000:.2f} mW at {run.supply:.2f} V")
    print(f"bins {bins.columns} x {bins.rows} over x {bins.x0:.2f}-{bins.x1:.2f}, y {bins.y0:.2f}-{bins.y1:.2f} um, "
          f"{bins.width:.1f} x {bins.height:.1f} um each, north at the top")
    print()
    for net in args.nets:
        print(worst_line(run, net, bins))
        print("\n".join(rail_detail(run, net)))
    print()
    for net in args.nets:
        rail = run.rails[net]
        grid, missing = run.currents(net, bins)
        check_missing(run, net, missing)
        print_map(f"{net} worst drop per bin, mV", bins, run.drops(net, bins))
        totals = {place: sum(cell.values()) for place, cell in grid.items()}
        print_map(f"{net} instance current per bin, mA", bins, totals)
        print_map(f"{net} current down the M4-M5 vias per bin, mA", bins, run.via_currents(net, "M4-M5", bins))
        print(f"{net} instance current by kind, mA: " +
              ", ".join(f"{group} {value:.2f}" for group, value in kind_totals(grid).items()))
        print(f"{net} worst instances:")
        for name, (x, y, drop) in sorted(rail.instances.items(), key=lambda item: -item[1][2])[:args.top]:
            print(f"  {name:32} {x:9.2f} {y:9.2f} {drop * 1000:7.2f} mV")
        print()


def compare(before, after, bins, args):
    print(f"before {before.folder}, {before.total_w * 1000:.2f} mW")
    print(f"after  {after.folder}, {after.total_w * 1000:.2f} mW "
          f"({(after.total_w / before.total_w - 1) * 100:+.1f} %)")
    print(f"bins {bins.columns} x {bins.rows} over x {bins.x0:.2f}-{bins.x1:.2f}, y {bins.y0:.2f}-{bins.y1:.2f} um, "
          f"{bins.width:.1f} x {bins.height:.1f} um each, north at the top")
    print()
    for net in args.nets:
        for label, run, other in (("before", before, after), ("after ", after, before)):
            x, y = run.rails[net].worst()[:2]
            print(f"{label} " + worst_line(run, net, bins))
            print("\n".join(rail_detail(run, net)))
            print(f"    the other run's drop at the node nearest this place {drop_near(other, net, x, y) * 1000:.2f} mV")
        growth = after.rails[net].worst()[2] / before.rails[net].worst()[2] - 1
        print(f"       worst drop {growth * 100:+.1f} %")
    print()
    for net in args.nets:
        grids = []
        for run in (before, after):
            grid, missing = run.currents(net, bins)
            check_missing(run, net, missing)
            grids.append(grid)
        totals = [kind_totals(grid) for grid in grids]
        print(f"{net} instance current by kind, mA (before, after, change):")
        for group in KINDS:
            first, second = totals[0][group], totals[1][group]
            change = f"{(second / first - 1) * 100:+.1f} %" if first else "new"
            print(f"  {group:6} {first:8.2f} {second:8.2f} {change:>9}")
        drops = [before.drops(net, bins), after.drops(net, bins)]
        places = sorted(set(drops[0]) | set(drops[1]))
        change = {place: drops[1].get(place, 0.0) - drops[0].get(place, 0.0) for place in places}
        print()
        print_map(f"{net} worst drop per bin after, mV", bins, drops[1])
        print_map(f"{net} change of the worst drop per bin, mV", bins, change)
        flow = [before.via_currents(net, "M4-M5", bins), after.via_currents(net, "M4-M5", bins)]
        print_map(f"{net} change of the current down the M4-M5 vias per bin, mA", bins,
                  {place: flow[1].get(place, 0.0) - flow[0].get(place, 0.0) for place in places})
        print(f"{net} bins where the drop grew most, mA per kind before -> after:")
        empty = dict.fromkeys(KINDS, 0.0)
        for place in sorted(places, key=lambda item: -change[item])[:args.top]:
            first, second = grids[0].get(place, empty), grids[1].get(place, empty)
            parts = ", ".join(f"{group} {first[group]:.2f}->{second[group]:.2f}" for group in KINDS
                              if first[group] or second[group])
            print(f"  {bins.label(*place):7} ({bins.span(*place)}) {drops[0].get(place, 0.0):.2f} -> "
                  f"{drops[1].get(place, 0.0):.2f} mV: {parts}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", metavar="FOLDER",
                        help="sign-off output folder; a second one is compared with the first")
    parser.add_argument("--config", action="append", default=[],
                        help="sign-off configuration of each folder, for its [power] macro_mw")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--bins", default="12x8", help="columns x rows")
    parser.add_argument("--area", help="x0,y0,x1,y1 in um; default the extent of the supply wires")
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs, whose sizes spread a macro's current")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    if len(args.folders) > 2:
        parser.error("one folder, or two to compare")
    if args.config and len(args.config) != len(args.folders):
        parser.error("give --config once for each folder, or not at all")
    configs = args.config or [None] * len(args.folders)
    try:
        columns, rows = (int(value) for value in args.bins.split("x"))
    except ValueError:
        parser.error(f"cannot read --bins {args.bins}")
    try:
        sizes = macro_sizes(args.lef)
        runs = [Run(folder, args.nets, args.supply, config, sizes) for folder, config in zip(args.folders, configs)]
        if args.area:
            area = tuple(float(value) for value in args.area.split(","))
        else:
            extents = [run.rails[net].extent() for run in runs for net in args.nets]
            area = (min(e[0] for e in extents), min(e[1] for e in extents),
                    max(e[2] for e in extents), max(e[3] for e in extents))
        bins = Bins(area, columns, rows)
        if len(runs) == 1:
            report(runs[0], bins, args)
        else:
            compare(runs[0], runs[1], bins, args)
    except ReadError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
