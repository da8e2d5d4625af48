#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold"}
EDGES = {"rising_edge", "falling_edge"}


class ViewError(Exception):
    pass


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ViewError(f"line {start + 1}: group never closes")


def tables(lines, start, end, kinds):
    for index in range(start, end + 1):
        match = TABLE.match(lines[index])
        if match and match.group(1) in kinds:
            yield index, group_end(lines, index)


def table_values(lines, start, end):
    text = "".join(lines[start:end + 1])
    inside = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not inside:
        raise ViewError(f"line {start + 1}: table without values")
    return [float(number) for number in NUMBER.findall(inside.group(1))]


def shift_table(lines, start, end, amount):
    first = next((index for index in range(start, end + 1) if re.match(r"^\s*values\s*\(", lines[index])), None)
    if first is None:
        raise ViewError(f"line {start + 1}: table without values")
    for index in range(first, end + 1):
        lines[index] = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
            lambda number: f"{float(number.group(0)) + amount:.4f}".rstrip("0").rstrip("."), quoted.group(1)) + '"',
            lines[index])
        if ")" in lines[index].split('"')[-1]:
            break


def apply(lines, margins):
    counts = {"setup": 0, "hold": 0, "output": 0}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        pin, end = match.group(1), group_end(lines, index)
        direction = None
        arcs = []
        position = index + 1
        while position < end:
            found = DIRECTION.match(lines[position])
            if found and direction is None:
                direction = found.group(1)
            if TIMING.match(lines[position]):
                close = group_end(lines, position)
                kind = related = None
                for inner in range(position, close):
                    kind = kind or (TYPE.match(lines[inner]) and TYPE.match(lines[inner]).group(1))
                    related = related or (RELATED.match(lines[inner]) and RELATED.match(lines[inner]).group(1))
                arcs.append((position, close, kind or "combinational", related))
                position = close
            position += 1

        # setup and hold of inputs each take their margin
        pairs = {}
        for start, close, kind, related in arcs:
            if kind in CHECKS:
                if direction != "input":
                    raise ViewError(f"{pin}: a {kind} check on a pin that is not an input")
                for table in tables(lines, start, close, {"rise_constraint", "fall_constraint"}):
                    shift_table(lines, *table, margins[CHECKS[kind]])
                counts[CHECKS[kind]] += 1
            elif kind in EDGES:
                pairs.setdefault((related, kind), []).append((start, close))
            elif kind not in {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}:
                raise ViewError(f"{pin}: no margin is known for a {kind} arc")

        # the timer takes the earlier of an output's two clock-to-output arcs for hold, which comes earlier still
        for (related, kind), found in pairs.items():
            if len(found) != 2:
                raise ViewError(f"{pin}: {len(found)} {kind} arcs from {related}, where an early and a late one are expected")
            means = []
            for start, close in found:
                values = [value for table in tables(lines, start, close, {"cell_rise", "cell_fall"})
                          for value in table_values(lines, *table)]
                if not values:
                    raise ViewError(f"{pin}: a {kind} arc from {related} without delays")
                means.append(sum(values) / len(values))
            early = found[0] if means[0] <= means[1] else found[1]
            for table in tables(lines, *early, {"cell_rise", "cell_fall"}):
                shift_table(lines, *table, -margins["output"])
            counts["output"] += 1
        index = end + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", type=float, required=True, help="ps added to every input's setup check")
    parser.add_argument("--hold", type=float, required=True, help="ps added to every input's hold check")
    parser.add_argument("--output", type=float, required=True, help="ps taken from every output's early delay")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    try:
        counts = apply(lines, {"setup": arguments.setup, "hold": arguments.hold, "output": arguments.output})
    except ViewError as error:
        print(f"view_margin: {arguments.source}: {error}", file=sys.stderr)
        return 1
    if not all(counts.values()):
        print(f"view_margin: {arguments.source}: no arcs of some kind: {counts}", file=sys.stderr)
        return 1
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"view_margin: {counts['setup']} setup and {counts['hold']} hold checks, {counts['output']} early output arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
