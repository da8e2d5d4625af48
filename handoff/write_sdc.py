#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap

ASSIGN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+|\$\w+)\s+(\S.*)$")
HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
CLOCKS = re.compile(r"^\s*(create_clock|set_clock_uncertainty)\b")
PERIOD_GUARD = re.compile(r"^\s*if\s+\{.*::env\(CORE_PERIOD\).*\{\s*$")
PERIOD = re.compile(r"^\s*set\s+(\w+)\s+\$::env\(CORE_PERIOD\)\s*$")
NUMBER = re.compile(r"^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$")
EXPRESSION = re.compile(r"^\s*set\s+(\w+)\s+\[expr\s+\{([^{}\[\]]*)\}\]\s*$")


class SdcError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if header is None:
                header = fields
                if header != ["clock", "reference", "early", "late", "mean"]:
                    raise SdcError(f"{path}: unexpected columns {header}")
                continue
            if len(fields) != len(header):
                raise SdcError(f"{path}:{number}: unreadable line")
            row = dict(zip(header, fields))
            for key in ("early", "late", "mean"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise SdcError(f"{path}:{number}: no {key} arrival for {row['clock']}")
            arrivals[row["clock"]] = row
    if not arrivals:
        raise SdcError(f"{path}: no clocks")
    return arrivals


def arrival_note(clock, row, corner):
    text = (f"{clock}: the port delays below count from the mean arrival of {clock} at this level's own registers, "
            f"{row['mean']:.2f} ps after the {clock} edge at the {clock} port at the {corner} corner, with partitions "
            f"and memories left out as sign-off counts it. The register nearest that mean is {row['reference']}, "
            f"clocked {row['early']:.2f} ps early and {row['late']:.2f} ps late. Each -max figure is the budget plus "
            f"the late arrival at inputs and less it at outputs, and each -min figure the same with the early arrival.")
    return ["# " + line for line in textwrap.wrap(text, 116, break_long_words=False, break_on_hyphens=False)]


def tcl_round(value):
    return float(math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5))


def evaluate(expression, numbers, number):
    # the arithmetic of a budget: numbers, variables set to numbers above, + - * / and round()
    text = re.sub(r"\$(\w+)", lambda match: repr(numbers[match[1]]) if match[1] in numbers else match[0], expression)
    if not re.fullmatch(r"[-+*/(). 0-9]*", text.replace("round", "")):
        raise SdcError(f"line {number}: an expression that cannot be written as a number: {expression}")
    try:
        return float(eval(text, {"__builtins__": {}}, {"round": tcl_round}))
    except (SyntaxError, ZeroDivisionError, TypeError) as error:
        raise SdcError(f"line {number}: {expression}: {error}")


def convert(lines, arrivals, corner, period):
    variables = {}
    numbers = {}
    written = []
    used = set()
    guard = False
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if HELPER.match(text):
            continue

        # the core period, which the constraints take from the environment, is written in
        if guard:
            guard = text.strip() != "}"
            continue
        if PERIOD_GUARD.match(text):
            while written and written[-1].startswith("#"):
                written.pop()
            guard = True
            continue
        core_period = PERIOD.match(text)
        if core_period:
            if period is None:
                raise SdcError(f"line {number}: the constraints read the core period, and none was given")
            numbers[core_period[1]] = float(period)
            written.append(f"set {core_period[1]} {period}")
            continue
        if "::env(" in text:
            raise SdcError(f"line {number}: a setting from the environment that cannot be written in: {text}")
        for pattern in (NUMBER, EXPRESSION):
            assigned = pattern.match(text)
            if assigned:
                name, value = assigned.groups()
                numbers[name] = float(value) if pattern is NUMBER else evaluate(value, numbers, number)

        assign = ASSIGN.match(text)
        if assign:
            variable, clock = assign.groups()
            if clock not in arrivals:
                raise SdcError(f"line {number}: no arrival of {clock}")
            variables[variable] = clock
            written += arrival_note(clock, arrivals[clock], corner)
            continue
        delay = DELAY.match(text)
        if delay and delay.group(3) in variables:
            indent, command, variable, side, budget, objects = delay.groups()
            if budget.startswith("$"):
                if budget[1:] not in numbers:
                    raise SdcError(f"line {number}: {budget} is not a number set above")
                budget = numbers[budget[1:]]
            clock = variables[variable]
            late = arrivals[clock]["late" if side == "-max" else "early"]
            value = float(budget) + late if command == "set_input_delay" else float(budget) - late
            written.append(f"{indent}{command} -clock {clock} {side} {value:.3f} {objects}")
            used.add(clock)
            continue
        if "at_mean_arrival" in text or "mean_clock_arrival" in text or "/opt/signoff" in text:
            raise SdcError(f"line {number}: a use of the sign-off helper that cannot be written as a number: {text}")
        for variable in variables:
            if re.search(r"\$\{?" + variable + r"\b", text):
                raise SdcError(f"line {number}: ${variable} outside a port delay: {text}")
        written.append(text)
    if guard:
        raise SdcError("the check of the core period does not end")
    if not variables:
        raise SdcError("no port delay counts from a mean clock arrival")
    unused = set(variables.values()) - used
    if unused:
        raise SdcError(f"no port delay counts from {', '.join(sorted(unused))}")

    last_clock_line = max((index for index, text in enumerate(written) if CLOCKS.match(text)), default=None)
    if last_clock_line is None:
        raise SdcError("no clock")
    written[last_clock_line + 1:last_clock_line + 1] = [
        "# the port delays are figured for clocks propagated through the routed tree",
        "set_propagated_clock [all_clocks]",
    ]
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints as the layout and sign-off read them")
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals measured on the final layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period", type=int, help="core period in ps, for constraints that read it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        arrivals = read_arrivals(arguments.arrivals)
        with open(arguments.sdc) as handle:
            lines = handle.readlines()
        body = convert(lines, arrivals, arguments.corner, arguments.period)
    except (SdcError, OSError) as error:
        print(f"write_sdc: {arguments.sdc}: {error}", file=sys.stderr)
        return 1

    header = [
        f"# generated by handoff/write_sdc.py from {arguments.sdc} at the {arguments.corner} corner, commit {arguments.commit}",
        "# every port delay is a plain number for this corner, so the file needs no helper",
    ]
    if arguments.period is not None:
        header.append(f"# core clock period {arguments.period} ps, written in")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
