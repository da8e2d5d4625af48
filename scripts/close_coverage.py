#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*[+-](\d+)\s+point: type=(\w+) comment=(.*?) hier=(\S+)")


def added_lines(patch):
    lines = {}
    current = None
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            current = Path(line[4:].split()[0]).name
        elif line.startswith("+") and current:
            text = line[1:].strip()
            if text and not text.startswith("//"):
                lines.setdefault(current, []).append(text)
    return lines


def main():
    parser = argparse.ArgumentParser(description="line, branch, expression and toggle points of the lines that a "
                                                 "patch adds, from the simulator's annotated sources")
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--annotated", type=Path, required=True, help="folder of annotated sources with their points")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    report = []
    missed = 0
    counted = 0
    for name, texts in added_lines(args.patch).items():
        annotated = args.annotated / name
        if not annotated.exists():
            sys.exit(f"{annotated} is missing")
        rows = annotated.read_text().splitlines()
        for text in texts:
            places = [index for index, row in enumerate(rows) if row.strip().endswith(text) or text in row]
            places = [index for index in places if not POINT.match(rows[index])]
            if len(places) != 1:
                sys.exit(f"the patched line '{text}' is {len(places)} times in {annotated}, 1 expected")
            index = places[0]
            points = []
            for row in rows[index + 1:]:
                match = POINT.match(row)
                if not match:
                    break
                points.append(match)
            report.append(f"{name}: {text}")
            if not points:
                report.append("    no point: a continuous assignment, covered by the cover points of close-cover")
            for match in points:
                hits = int(match.group(1))
                counted += 1
                if hits == 0:
                    missed += 1
                report.append(f"    {hits:8d}  {match.group(2):7s} {match.group(3)}"
                              f"{'   NOT REACHED' if hits == 0 else ''}")
    report.append(f"{counted} points on the patched lines, {counted - missed} reached")
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if counted == 0:
        sys.exit("no point was found on the patched lines")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
