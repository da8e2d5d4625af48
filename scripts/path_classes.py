#!/usr/bin/env python3
"""Group the setup ends that miss in func at SS by the class of their path.

Reads the table that flow/path_classes.tcl writes (one path a failing end) and prints, for each class, the number
of ends, the worst slack and the total negative slack, with the worst few paths. A table that cannot be read, or
a row that no class takes, fails.
"""
import argparse
import collections
import re
import sys

PARTITIONS = ("sgc_lane", "sgc_codec")
MEMORIES = re.compile(r"^fake(ram|regfile)")
CLOCK_GATE = re.compile(r"^ICG")

CLASSES = [
    ("scan", "scan paths timed in func"),
    ("port", "port budgets"),
    ("crossing", "partition crossings"),
    ("memory_out", "memory outputs into logic"),
    ("memory_in", "logic into memory inputs and clock gate enables"),
    ("bounded", "bounded resets and clock crossings"),
    ("unit", "loops inside one unit"),
    ("between", "between units"),
]


def unit_of(name, level):
    """The unit instance of a pin or cell: the first level below the design, or the second inside a partition."""
    parts = [p for p in re.split(r"[./]", name) if p]
    if level == "sgc_top" and parts and re.match(r"u_(lane\d|codec)$", parts[0]):
        return ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return parts[0] if len(parts) > 1 else "(port)"


def partition_of(name):
    match = re.match(r"u_(lane\d|codec)[./]", name)
    return match.group(1) if match else "top"


def classify(row, level):
    start, end = row["startpoint"], row["endpoint"]
    start_master, end_master = row["start_master"], row["end_master"]
    start_clock, _, end_clock = row["clocks"].partition("/")
    if start_clock != end_clock or re.match(r"(ring_)?rst_n$", start):
        return "bounded"
    if re.match(r"scan_in", start) or re.match(r"scan_out", end):
        return "scan"
    if start_master == "port" or end_master == "port":
        return "port"
    if level == "sgc_top":
        if start_master in PARTITIONS or end_master in PARTITIONS or partition_of(start) != partition_of(end):
            return "crossing"
    if MEMORIES.match(start_master):
        return "memory_out"
    if MEMORIES.match(end_master) or CLOCK_GATE.match(end_master):
        return "memory_in"
    if unit_of(start, level) == unit_of(end, level):
        return "unit"
    return "between"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sgc_lane", "sgc_codec", "sgc_top"])
    parser.add_argument("--show", type=int, default=5, help="worst paths printed for each class")
    parser.add_argument("table")
    args = parser.parse_args()

    with open(args.table) as handle:
        lines = handle.read().splitlines()
    header = "slack\tstartpoint\tstart_master\tendpoint\tend_master\tclocks\tpath"
    if not lines or lines[0] != header:
        sys.exit(f"{args.table}: not a path class table")
    fields = header.split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        values = line.split("\t")
        if len(values) != len(fields):
            sys.exit(f"{args.table}:{number}: {len(values)} fields, expected {len(fields)}")
        row = dict(zip(fields, values))
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            sys.exit(f"{args.table}:{number}: slack '{row['slack']}' is not a number")
        row["class"] = classify(row, args.level)
        rows.append(row)

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    print(f"{args.level}: {len(rows)} ends miss setup in func at SS, total {sum(r['slack'] for r in rows):.1f} ps")
    print(f"{'class':50s} {'ends':>6s} {'worst (ps)':>11s} {'TNS (ps)':>10s}")
    for key, title in CLASSES:
        members = by_class.get(key, [])
        if not members:
            print(f"{title:50s} {0:6d} {'-':>11s} {0.0:10.1f}")
            continue
        worst = min(r["slack"] for r in members)
        total = sum(r["slack"] for r in members)
        print(f"{title:50s} {len(members):6d} {worst:11.1f} {total:10.1f}")
    for key, title in CLASSES:
        members = sorted(by_class.get(key, []), key=lambda r: r["slack"])
        if not members:
            continue
        print(f"\n{title}")
        units = collections.Counter((unit_of(r["startpoint"], args.level), unit_of(r["endpoint"], args.level))
                                    for r in members)
        print("  units (start -> end, ends): " + ", ".join(f"{a} -> {b} {n}" for (a, b), n in units.most_common(8)))
        for row in members[:args.show]:
            print(f"  {row['slack']:7.1f}  {row['startpoint']} ({row['start_master']}) -> {row['endpoint']} "
                  f"({row['end_master']})")


if __name__ == "__main__":
    main()
