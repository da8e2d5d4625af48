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
TEMPLATE = re.compile(r"^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{")
INDEX = re.compile(r'^\s*index_([12])\s*\(\s*"([^"]*)"\s*\)\s*;')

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


def read_templates(lines):
    templates = {}
    for index, line in enumerate(lines):
        match = TEMPLATE.match(line)
        if match:
            axes = {}
            for inner in range(index + 1, group_end(lines, index)):
                found = INDEX.match(lines[inner])
                if found:
                    axes[found.group(1)] = [float(number) for number in NUMBER.findall(found.group(2))]
            templates[match.group(1)] = axes
    return templates


def table_points(lines, start, end, templates):
    # each value keyed by its slew and load, so that two tables on different templates compare where they meet
    name = re.search(r"\(\s*(\w+)\s*\)", lines[start]).group(1)
    axes = templates.get(name)
    text = "".join(lines[start:end + 1])
    inside = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if axes is None or not inside:
        raise ViewError(f"line {start + 1}: table without template or values")
    rows = [[float(number) for number in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', inside.group(1))]
    first, second = axes.get("1", [0.0]), axes.get("2", [0.0])
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ViewError(f"line {start + 1}: values do not fit template {name}")
    return {(x, y): value for x, row in zip(first, rows) for y, value in zip(second, row)}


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
    templates = read_templates(lines)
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

        # the timer takes the earlier of an output's two clock-to-output arcs for hold, which comes earlier still, and
        # the later one for setup, which comes later still
        for (related, kind), found in pairs.items():
            if len(found) != 2:
                raise ViewError(f"{pin}: {len(found)} {kind} arcs from {related}, where an early and a late one are expected")
            points = []
            for start, close in found:
                delays = {}
                for table in tables(lines, start, close, {"cell_rise", "cell_fall"}):
                    edge = TABLE.match(lines[table[0]]).group(1)
                    delays.update({(edge, *point): value for point, value in table_points(lines, *table, templates).items()})
                points.append(delays)
            common = set(points[0]) & set(points[1])
            if not common:
                raise ViewError(f"{pin}: the two {kind} arcs from {related} share no point of their tables")
            lower = [sum(delays[point] for point in common) for delays in points]
            early, late = found if lower[0] <= lower[1] else found[::-1]
            for table in tables(lines, *early, {"cell_rise", "cell_fall"}):
                shift_table(lines, *table, -margins["output"])
            for table in tables(lines, *late, {"cell_rise", "cell_fall"}):
                shift_table(lines, *table, margins["late"])
            counts["output"] += 1
        index = end + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", type=float, required=True, help="ps added to every input's setup check")
    parser.add_argument("--hold", type=float, required=True, help="ps added to every input's hold check")
    parser.add_argument("--output", type=float, required=True, help="ps taken from every output's early delay")
    parser.add_argument("--output-late", type=float, required=True, help="ps added to every output's late delay")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    try:
        counts = apply(lines, {"setup": arguments.setup, "hold": arguments.hold, "output": arguments.output,
                               "late": arguments.output_late})
    except ViewError as error:
        print(f"view_margin: {arguments.source}: {error}", file=sys.stderr)
        return 1
    if not all(counts.values()):
        print(f"view_margin: {arguments.source}: no arcs of some kind: {counts}", file=sys.stderr)
        return 1
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"view_margin: {counts['setup']} setup and {counts['hold']} hold checks, {counts['output']} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
