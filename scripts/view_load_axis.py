#!/usr/bin/env python3
"""Lists the clock-to-output arcs of a block's Liberty view, adds each output's checked load to their tables,
and checks that every such table holds that load."""
import argparse
import csv
import re
import sys
from pathlib import Path

LOAD = "total_output_net_capacitance"
SLEW = "input_net_transition"
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
KINDS = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
         "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}
TIMES = ["max_rise", "max_fall", "min_rise", "min_fall",
         "max_rise_transition", "max_fall_transition", "min_rise_transition", "min_fall_transition"]
SAME_LOAD_FF = 1e-3


def fail(message):
    sys.exit(f"view_load_axis: {message}")


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"cannot read the numbers '{text}' of {where}")


def number_text(value, places):
    text = f"{value:.{places}f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


class Table:
    def __init__(self, kind, template, start):
        self.kind, self.template, self.start = kind, template, start
        self.indices, self.rows, self.end = {}, [], None


class View:
    """A view as the timing model writes it: its templates, and each output pin's clock-to-output tables."""

    def __init__(self, path):
        if not path.exists():
            fail(f"missing view {path}")
        self.path = path
        self.lines = path.read_text().split("\n")
        text = "\n".join(self.lines)
        if 'time_unit : "1ps";' not in text or "capacitive_load_unit (1,fF);" not in text:
            fail(f"{path} is not in ps and fF")
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
            variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
            indices = {number: numbers(values, f"template {name}")
                       for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
            self.templates[name] = (variables, indices)
        self.pins = self.read_pins()
        if not self.pins:
            fail(f"{path} has no output with a clock-to-output arc")

    def read_pins(self):
        pins, pin, group, table = [], None, None, None
        for number, line in enumerate(self.lines):
            where = f"{self.path}:{number + 1}"
            if match := re.fullmatch(r'    pin\("([^"]+)"\) \{', line):
                pin = {"name": match.group(1), "direction": None, "capacitance": None, "groups": []}
                pins.append(pin)
                group, table = None, None
            elif re.match(r"    \S", line):
                pin = None
            elif pin is None:
                continue
            elif match := re.fullmatch(r"      direction : (\w+);", line):
                pin["direction"] = match.group(1)
            elif match := re.fullmatch(r"      capacitance : ([-+0-9.eE]+);", line):
                pin["capacitance"] = float(match.group(1))
            elif line == "      timing() {":
                group = {"related": None, "type": None, "early": False, "tables": []}
                pin["groups"].append(group)
            elif group is not None and line == "      }":
                group = None
            elif group is None:
                continue
            elif match := re.fullmatch(r'        related_pin : "([^"]+)";', line):
                group["related"] = match.group(1)
            elif match := re.fullmatch(r"        timing_type : (\w+);", line):
                group["type"] = match.group(1)
            elif line.startswith("        sdf_cond : "):
                group["early"] = True
            elif match := re.fullmatch(r"        (\w+)\((\w+)\) \{", line):
                table = Table(match.group(1), match.group(2), number)
                group["tables"].append(table)
            elif table is not None and line == "        }":
                table.end = number
                table = None
            elif table is not None:
                if match := re.fullmatch(r'\s*index_(\d)\("([^"]*)"\);', line):
                    table.indices[match.group(1)] = numbers(match.group(2), where)
                elif match := re.fullmatch(r'\s*(?:values\()?"([^"]*)"(?:,\\|\);)', line):
                    table.rows.append(match.group(1).split(","))
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")
        found = []
        for pin in pins:
            pin["groups"] = [group for group in pin["groups"] if group["type"] in EDGES]
            if pin["direction"] != "output" or not pin["groups"]:
                continue
            if pin["capacitance"] is None:
                fail(f"output {pin['name']} of {self.path} has no capacitance")
            for group in pin["groups"]:
                group["tables"] = [table for table in group["tables"] if table.kind in KINDS]
                if not group["tables"]:
                    fail(f"a clock-to-output arc of {pin['name']} in {self.path} has no delay table")
                for table in group["tables"]:
                    self.shape(pin, table)
            found.append(pin)
        return found

    def shape(self, pin, table):
        """The table's slew and load axes, and the position of the load axis."""
        where = f"the {table.kind} table of {pin['name']} in {self.path}"
        if table.end is None or table.template not in self.templates:
            fail(f"cannot read {where}")
        variables, indices = self.templates[table.template]
        indices = {**indices, **table.indices}
        if variables == {"1": SLEW, "2": LOAD}:
            table.slews, table.loads, table.load_index = indices.get("1"), indices.get("2"), "2"
        elif variables == {"1": LOAD}:
            table.slews, table.loads, table.load_index = [None], indices.get("1"), "1"
        else:
            fail(f"{where} has the axes {variables}")
        if table.slews is None or table.loads is None or len(table.rows) != len(table.slews) \
                or any(len(row) != len(table.loads) for row in table.rows):
            fail(f"{where} does not fit its axes")


def sdc_loads(path):
    """Pin load of each port that the SDC loads, in fF."""
    if not path.exists():
        fail(f"missing SDC {path}")
    loads = {}
    for number, line in enumerate(path.read_text().split("\n"), start=1):
        if not line.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load (?:-pin_load )?([-+0-9.eE]+) \[get_ports \{([^}]*)\}\]", line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        for port in match.group(2).split():
            loads[port] = float(match.group(1))
    if not loads:
        fail(f"{path} loads no port")
    return loads


def checked_load(pin, loads):
    return pin["capacitance"] + loads.get(pin["name"], 0.0)


def arcs(arguments):
    view, loads = View(arguments.view), sdc_loads(arguments.sdc)
    writer = csv.writer(sys.stdout)
    writer.writerow(["port", "related", "edge", "pin_load", "slews"])
    for pin in view.pins:
        for related, edge in sorted({(group["related"], EDGES[group["type"]]) for group in pin["groups"]}):
            slews = sorted({slew for group in pin["groups"] for table in group["tables"] for slew in table.slews
                            if slew is not None and (group["related"], EDGES[group["type"]]) == (related, edge)})
            if not slews:
                fail(f"no clock slew in the tables of {pin['name']} from {related}")
            writer.writerow([pin["name"], related, edge, number_text(loads.get(pin["name"], 0.0), 4),
                             " ".join(number_text(slew, 4) for slew in slews)])
    return 0


def read_times(path):
    if not path.exists():
        fail(f"missing times {path}")
    times = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "related", "edge", "slew"] + TIMES:
            fail(f"unexpected header in {path}: {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                key = (row["port"], row["related"], row["edge"], round(float(row["slew"]), 4))
                times[key] = {name: float(row[name]) for name in TIMES}
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read")
    if not times:
        fail(f"{path} has no times")
    return times


def insert(arguments):
    view, loads, times = View(arguments.view), sdc_loads(arguments.sdc), read_times(arguments.times)
    edits, added = [], 0
    for pin in view.pins:
        load = checked_load(pin, loads)
        for group in pin["groups"]:
            edge, delay = EDGES[group["type"]], "min" if group["early"] else "max"
            least = min(slew for table in group["tables"] for slew in table.slews if slew is not None)
            for table in group["tables"]:
                if any(abs(load - point) < SAME_LOAD_FF for point in table.loads):
                    continue
                figure, output_edge = KINDS[table.kind]
                name = f"{delay}_{output_edge}" + ("_transition" if figure == "transition" else "")
                at = sum(point < load for point in table.loads)
                rows = []
                for slew, row in zip(table.slews, table.rows):
                    key = (pin["name"], group["related"], edge, round(least if slew is None else slew, 4))
                    if key not in times:
                        fail(f"no time of {pin['name']} from {key[1]} at slew {key[3]:g}")
                    rows.append(row[:at] + [number_text(times[key][name], 2)] + row[at:])
                axis = [number_text(point, 4) for point in table.loads[:at] + [load] + table.loads[at:]]
                lines = [view.lines[table.start], f' index_{table.load_index}("{",".join(axis)}");']
                quoted = [f'"{",".join(row)}"' for row in rows]
                lines += [f" values({quoted[0]}" + (",\\" if len(quoted) > 1 else ");")]
                lines += [f" {text},\\" for text in quoted[1:-1]]
                lines += [f" {quoted[-1]});"] * (len(quoted) > 1)
                edits.append((table.start, table.end, lines))
                added += 1
    for start, end, lines in sorted(edits, reverse=True):
        view.lines[start:end] = lines
    arguments.out.write_text("\n".join(view.lines))
    print(f"view_load_axis: the checked load added to {added} tables of {len(view.pins)} outputs in {arguments.out}")
    return 0


def check(arguments):
    loads, status = sdc_loads(arguments.sdc), 0
    for path in arguments.views:
        view = View(path)
        missing = []
        for pin in view.pins:
            load = checked_load(pin, loads)
            for group in pin["groups"]:
                for table in group["tables"]:
                    if not any(abs(load - point) < SAME_LOAD_FF for point in table.loads):
                        missing.append((pin["name"], load, table))
        tables = sum(len(group["tables"]) for pin in view.pins for group in pin["groups"])
        print(f"{path.name}: {len(view.pins)} outputs, {tables} tables, {len(missing)} without the checked load")
        for name, load, table in missing[:arguments.show]:
            print(f"FAIL load axis: {name} in {path.name} is checked at {load:.4f} fF, and its {table.kind} table has "
                  f"{','.join(number_text(point, 4) for point in table.loads)}")
        status |= bool(missing)
    print("PASS" if status == 0 else "FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    a = sub.add_parser("arcs")
    a.add_argument("view", type=Path)
    a.add_argument("--sdc", type=Path, required=True)
    i = sub.add_parser("insert")
    i.add_argument("view", type=Path)
    i.add_argument("times", type=Path)
    i.add_argument("--sdc", type=Path, required=True)
    i.add_argument("--out", type=Path, required=True)
    c = sub.add_parser("check")
    c.add_argument("views", type=Path, nargs="+")
    c.add_argument("--sdc", type=Path, required=True)
    c.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()
    return {"arcs": arcs, "insert": insert, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
