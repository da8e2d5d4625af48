#!/usr/bin/env python3
"""Hold the final layout of each partition to its utilization target, with the placed figure beside it."""

import argparse
import math
import sys
import tomllib

from check_floorplan import Fault, core_box, occupied_area, read_def, read_lefs


def utilization(path, level, macros):
    design = read_def(path)
    if design.get("name") != level:
        raise Fault(f"{path} holds design {design.get('name')}, not {level}")
    dbu = design["dbu"]
    core = core_box(design)
    core_area = (core[2] - core[0]) / dbu * (core[3] - core[1]) / dbu
    areas = occupied_area(design, macros)
    if not areas["cells"]:
        raise Fault(f"{path}: no standard cells")
    return 100.0 * sum(areas.values()) / core_area, areas, core_area, core


def tenths(percent):
    return math.floor(percent * 10.0 + 0.5)


def check(args, lines):
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    macros = read_lefs(args.lef)
    lines.append(f"{'level':10} {'placed':>7} {'final':>7} {'read':>6}  {'cells':>9} {'taps':>7} {'macros':>9} "
                 f"{'core':>10}  {'target':>6}  bounds")
    for level, final_def, placed_def in args.level:
        target = targets[level]["utilization_pct"]
        if target != round(target):
            raise Fault(f"{level}: target {target}% is not a whole percent")

        # the target is read in whole percent, so the figure to one decimal must round to it
        low, high = round(target) * 10 - 5, round(target) * 10 + 4
        final, areas, core_area, core = utilization(final_def, level, macros)
        placed, _, _, placed_core = utilization(placed_def, level, macros)
        if placed_core != core:
            raise Fault(f"{level}: the placed and the final layout have different cores")
        lines.append(f"{level:10} {placed:6.2f}% {final:6.2f}% {tenths(final) / 10:5.1f}%  {areas['cells']:9.2f} "
                     f"{areas['taps']:7.2f} {areas['macros']:9.2f} {core_area:10.2f}  {round(target):5d}%  "
                     f"{low / 10:.1f} to {high / 10:.1f}%")
        if not low <= tenths(final) <= high:
            lines.append(f"FAIL {level} reads {tenths(final) / 10:.1f}% on its final layout, "
                         f"outside {low / 10:.1f} to {high / 10:.1f}%")
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FINAL_DEF", "PLACED_DEF"))
    args = parser.parse_args()
    lines = []
    try:
        status = check(args, lines)
    except (Fault, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL {type(error).__name__}: {error}")
        status = 2
    lines.append("utilization check " + ("passed" if status == 0 else "FAILED"))
    print("\n".join(lines))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
