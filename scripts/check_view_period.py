#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.calls = []
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


# the Liberty file as a tree of groups; simple attributes by name, complex ones (values) as calls
def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"missing Liberty view {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: a closing brace without a group")
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a statement")
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2) if ";" in tokens[position + 2:position + 64] else None
            if end is None:
                raise CheckError(f"{path}: attribute {word} has no value")
            stack[-1].attributes[word] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = position + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                raise CheckError(f"{path}: {word}( is never closed")
            arguments = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].calls.append((word, arguments))
                position = close + 1
        else:
            raise CheckError(f"{path}: cannot read the statement at '{word} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: group {stack[-1].kind}({','.join(stack[-1].arguments)}) is never closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


# the largest minimum period of the clock pin, in ps
def minimum_period(path, clock):
    library = read_liberty(path)
    unit = re.fullmatch(r"\s*1\s*(fs|ps|ns|us)\s*", library.attributes.get("time_unit", ""))
    if not unit:
        raise CheckError(f"{path}: no time_unit that can be read ({library.attributes.get('time_unit')})")
    scale = TIME_UNITS_PS[unit.group(1)]
    pins = [pin for cell in library.groups if cell.kind == "cell"
            for pin in cell.groups if pin.kind == "pin" and clock in pin.arguments]
    if len(pins) != 1:
        raise CheckError(f"{path}: {len(pins)} pins named {clock}, not one")
    periods = []
    for timing in pins[0].groups:
        if timing.kind != "timing" or timing.attributes.get("timing_type") != "minimum_period":
            continue
        if timing.attributes.get("related_pin", clock) != clock:
            continue
        for constraint in timing.groups:
            for name, arguments in constraint.calls:
                if name != "values":
                    continue
                for row in arguments:
                    for value in row.split(","):
                        try:
                            periods.append(float(value) * scale)
                        except ValueError:
                            raise CheckError(f"{path}: cannot read minimum period value '{value}' of {clock}")
    if not periods:
        raise CheckError(f"{path}: no minimum period for {clock}")
    return max(periods)


# setup slack of every row of the endpoint table; each line must be read
def setup_slacks(path):
    if not path.is_file():
        raise CheckError(f"missing endpoint table {path}")
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines:
        raise CheckError(f"{path}: empty endpoint table")
    header = lines[0]
    if "endpoint" not in header or "slack_ps" not in header:
        raise CheckError(f"{path}: header without endpoint and slack_ps: {','.join(header)}")
    endpoint_column, slack_column = header.index("endpoint"), header.index("slack_ps")
    slacks = []
    for number, fields in enumerate(lines[1:], 2):
        try:
            if len(fields) != len(header) or not fields[endpoint_column]:
                raise ValueError
            slack = float(fields[slack_column])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{','.join(fields)}'")
        slacks.append((slack, fields[endpoint_column]))
    if not slacks:
        raise CheckError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(
        description="Slow Liberty view's minimum period and flat setup slack with the hand-off SPEF against the grade.")
    parser.add_argument("--liberty", type=Path, required=True, help="slow Liberty view")
    parser.add_argument("--clock", default="core_clk", help="clock pin of the view")
    parser.add_argument("--limit-ps", type=float, required=True, help="longest minimum period allowed, ps")
    parser.add_argument("--paths", type=Path, required=True, help="endpoint table timed with the hand-off SPEF")
    arguments = parser.parse_args()

    failures = []
    print(f"liberty  {arguments.liberty}")
    print(f"paths    {arguments.paths}")

    try:
        period = minimum_period(arguments.liberty, arguments.clock)
        verdict = "PASS" if period <= arguments.limit_ps else "FAIL"
        print(f"minimum period of {arguments.clock}: {period:.2f} ps, limit {arguments.limit_ps:.2f} ps  {verdict}")
        if verdict == "FAIL":
            failures.append(f"period: {arguments.clock} needs {period:.2f} ps in {arguments.liberty}, "
                            f"over the limit of {arguments.limit_ps:.2f} ps")
    except (CheckError, OSError) as error:
        failures.append(f"liberty: {error}")

    try:
        slacks = setup_slacks(arguments.paths)
        negative = sorted(row for row in slacks if row[0] < 0)
        worst = min(slacks)
        verdict = "FAIL" if negative else "PASS"
        print(f"worst setup slack: {worst[0]:+.2f} ps at {worst[1]}, {len(negative)} of {len(slacks)} rows "
              f"negative  {verdict}")
        for slack, endpoint in negative[:10]:
            print(f"  {slack:+9.2f} ps  {endpoint}")
        if negative:
            failures.append(f"slack: {len(negative)} of {len(slacks)} rows below 0 ps, the worst {worst[0]:+.2f} ps "
                            f"at {worst[1]}")
    except (CheckError, OSError) as error:
        failures.append(f"paths: {error}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
