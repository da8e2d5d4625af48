#!/usr/bin/env python3
import argparse
import re
import sys

# the specification's limits
HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 32.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# buffers that hold repair inserts are named hold<n>
HOLD_BUFFER = re.compile(r"^hold\d+$")
PARTITIONS = {"sgc_lane": 4, "sgc_codec": 1}


class LayoutError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise LayoutError("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    components = []
    inside = False
    declared = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif line.startswith("END DESIGN"):
                ended = True
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if not ended:
        raise LayoutError(f"{path}: the layout ends before END DESIGN")
    if declared != len(components):
        raise LayoutError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def tally(path, sizes):
    counts = {"cells": 0, "R": 0, "L": 0, "SL": 0, "area": 0.0, "hold": 0, "hold_area": 0.0}
    masters = {}
    for name, master in read_components(path):
        masters[master] = masters.get(master, 0) + 1
        flavour = STANDARD_CELL.search(master)
        if not flavour or PHYSICAL_CELL.match(master):
            continue
        if master not in sizes:
            raise LayoutError(f"{path}: no size for {master}")
        counts["cells"] += 1
        counts[flavour.group(1)] += 1
        counts["area"] += sizes[master]
        if HOLD_BUFFER.match(name):
            counts["hold"] += 1
            counts["hold_area"] += sizes[master]
    if counts["cells"] == 0:
        raise LayoutError(f"{path}: no standard cell")
    return counts, masters


def shares(counts):
    return 100.0 * counts["hold_area"] / counts["area"], 100.0 * counts["SL"] / counts["cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        levels = {}
        for name, path in arguments.level:
            levels[name] = tally(path, sizes)
        block = None
        if "sgc_top" in levels:
            masters = levels["sgc_top"][1]
            block = dict(levels["sgc_top"][0])
            for partition, copies in PARTITIONS.items():
                if masters.get(partition, 0) != copies:
                    raise LayoutError(f"the top holds {masters.get(partition, 0)} {partition}, {copies} expected")
                if partition not in levels:
                    raise LayoutError(f"no layout of {partition} for the block")
                for key, value in levels[partition][0].items():
                    block[key] += copies * value
    except (LayoutError, OSError, ValueError) as error:
        print(f"cell mix: {error}", file=sys.stderr)
        return 1

    lines = []
    failures = []
    rows = list(levels.items())
    if block is not None:
        rows.append(("block", (block, None)))
    for name, (counts, _) in rows:
        hold, slvt = shares(counts)
        lines.append(f"{name:10s} {counts['cells']:7d} cells, {counts['area']:9.1f} um2, hold buffers {counts['hold']:6d} "
                     f"({counts['hold_area']:7.1f} um2, {hold:4.1f}% of the area), SLVT {counts['SL']:6d} ({slvt:4.1f}%), "
                     f"LVT {counts['L']:6d}, RVT {counts['R']:6d}")
        if hold >= HOLD_AREA_LIMIT:
            failures.append(f"{name}: hold buffers take {hold:.1f}% of the cell area, limit under {HOLD_AREA_LIMIT:.0f}%")
        if slvt > SLVT_LIMIT:
            failures.append(f"{name}: SLVT is {slvt:.1f}% of the cells, limit {SLVT_LIMIT:.0f}%")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + [f"failed: {failure}" for failure in failures]) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"cell mix failed: {failure}")
    if failures:
        return 1
    print("cell mix: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
