#!/usr/bin/env python3
"""Count the cells and area of a flat netlist by unit, the first levels of each instance name, and each threshold's share."""
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", re.S)
DECLARATION = ("module", "input", "output", "inout", "wire", "assign")
AREA = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)|area\s*:\s*([\d.]+)")


def library_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for match in AREA.finditer(text.read()):
                if match[1]:
                    cell = match[1]
                elif cell and cell not in areas:
                    areas[cell] = float(match[2])
    return areas


def unit_of(instance, depth):
    path = instance.lstrip("\\").split(".")[:-1][:depth]
    return re.sub(r"\[\d+\]", "", ".".join(path)) or "(glue)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("libraries", type=Path, nargs="+")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that make a unit")
    parser.add_argument("--max-slvt", type=float, help="fail if more than this percentage of the cells are SLVT")
    parser.add_argument("--blocks", nargs="*", default=[], help="partitions that stand in the netlist as black boxes")
    args = parser.parse_args()

    areas = library_areas(args.libraries)
    cells, area, registers, macros = Counter(), defaultdict(float), Counter(), Counter()
    thresholds = Counter()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", args.netlist.read_text(), flags=re.S)
    for statement in text.replace("endmodule", ";").split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            sys.exit(f"{args.netlist}: statement not understood: {statement[:80]}")
        cell, instance = match[1], match[2]
        if cell in args.blocks:
            macros[unit_of(instance, args.depth)] += 1
            continue
        if cell not in areas:
            sys.exit(f"{args.netlist}: cell {cell} of {instance} is in no library given")
        unit = unit_of(instance, args.depth)
        if cell.startswith("fake"):
            macros[unit] += 1
        else:
            cells[unit] += 1
            area[unit] += areas[cell]
            registers[unit] += cell.startswith(("DFF", "SDF"))
            thresholds[re.search(r"_ASAP7_75t_(\w+)$", cell)[1] if "_ASAP7_" in cell else "other"] += 1

    if not cells:
        sys.exit(f"{args.netlist}: no cells found")
    print(f"{'unit':28} {'cells':>8} {'registers':>10} {'area um2':>10} {'macros':>7}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:28} {cells[unit]:8} {registers[unit]:10} {area[unit]:10.1f} {macros[unit]:7}")
    print(f"{'total':28} {sum(cells.values()):8} {sum(registers.values()):10} {sum(area.values()):10.1f} {sum(macros.values()):7}")
    total = sum(thresholds.values())
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    shares = {names.get(kind, kind): 100 * count / total for kind, count in thresholds.items()}
    print("thresholds: " + ", ".join(f"{name} {share:.1f}%" for name, share in sorted(shares.items())))
    if args.max_slvt is not None and shares.get("SLVT", 0) > args.max_slvt:
        sys.exit(f"SLVT cells are {shares['SLVT']:.1f}% of the cells, over {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
