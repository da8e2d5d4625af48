#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys

import klayout.db as db

# stages of a level's layout and its views, each compared byte for byte; the parasitics carry the time of their
# extraction in their header, and the GDS the time of its writing in every structure, so those two are compared
# without it
STAGES = ["1_floorplan.def", "2_global_place.def", "2_spares.def", "3_place.def", "6_final.def", "6_final.v"]
VIEWS = ["{level}.lef", "{level}_slow.lib", "{level}_typical.lib", "{level}_fast.lib"]


def digest(path, skip_date=False):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip_date and line.startswith(b"*DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()


def same_gds(ours, theirs):
    first = db.Layout()
    first.read(str(ours))
    second = db.Layout()
    second.read(str(theirs))
    return db.LayoutDiff().compare(first, second, db.LayoutDiff.Verbose * 0)


parser = argparse.ArgumentParser(description="compare the layouts of levels in two build folders")
parser.add_argument("--ours", required=True, help="build folder under test")
parser.add_argument("--theirs", required=True, help="build folder of the release compared with")
parser.add_argument("--level", action="append", required=True)
parser.add_argument("--ours-folder", action="append", default=[], help="LEVEL=FOLDER, where ours lies elsewhere in its build")
parser.add_argument("--theirs-folder", action="append", default=[], help="LEVEL=FOLDER, the same for theirs")
parser.add_argument("--layout-only", action="append", default=[], help="a level whose views are not compared")
parser.add_argument("--final-only", action="append", default=[], help="a level whose placement stages are not compared")
parser.add_argument("--report", required=True)
args = parser.parse_args()
ours_folders = dict(entry.split("=", 1) for entry in args.ours_folder)
theirs_folders = dict(entry.split("=", 1) for entry in args.theirs_folder)

rows = []
failed = False
for level in args.level:
    ours = pathlib.Path(args.ours) / ours_folders.get(level, level)
    theirs = pathlib.Path(args.theirs) / theirs_folders.get(level, level)
    stages = STAGES[-2:] if level in args.final_only else STAGES
    pairs = [(f"layout/{name}", "bytes") for name in stages]
    pairs += [("layout/6_final_rcx.spef", "bytes but *DATE"), ("layout/6_final.gds", "shapes and cells")]
    if level not in args.layout_only:
        pairs += [(f"views/{name.format(level=level)}", "bytes") for name in VIEWS]
    for name, how in pairs:
        mine, other = ours / name, theirs / name
        if not mine.is_file() or not other.is_file():
            verdict = "missing " + (str(mine) if not mine.is_file() else str(other))
        elif how == "shapes and cells":
            verdict = "same" if same_gds(mine, other) else "differs"
        else:
            verdict = "same" if digest(mine, how != "bytes") == digest(other, how != "bytes") else "differs"
        failed |= verdict != "same"
        rows.append(f"{level:10} {name:28} {how:17} {verdict}")

text = "\n".join(rows) + "\n"
pathlib.Path(args.report).write_text(text)
sys.stdout.write(text)
if failed:
    sys.exit(f"layouts differ from {args.theirs}, see {args.report}")
print(f"every file of {len(args.level)} levels is the same as in {args.theirs}")
