#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS 0.63 V 100 C", "typical": "TT", "fast": "FF"}
GRADES = {"1g0": "1.0 GHz", "1g1": "1.1 GHz"}
MODE = r"(?P<mode>func_(?P<grade>1g\d)|shift)"
ESTIMATE = "rests on the memories' typical-only timing views"

# file name, what it is, and whether it rests on the memories' typical-only views
KINDS = [
    (r"sgc_top/sgc_top\.gds", "layout of the block with the partitions' own layouts and the memories' abstracts merged in", False),
    (r"sgc_top/sgc_top\.lef", "abstract of the block: pins, obstructions, supply pins on M8 and M9", False),
    (r"sgc_top/sgc_top_" + MODE + r"_(?P<corner>slow|typical|fast)\.lib", "timing view of the block, with its margins",
     True),
    (r"(?P<level>sgc_\w+?)/(?P=level)_" + MODE + r"_(?P<corner>slow|typical|fast)\.sdc",
     "constraints with the port budgets as plain numbers", False),
    (r"(?P<level>sgc_lane|sgc_codec)/(?P=level)\.lef", "abstract of the partition", False),
    (r"(?P<level>sgc_lane|sgc_codec)/(?P=level)_(?P<corner>slow|typical|fast)\.lib",
     "timing view of the partition, with its margins", True),
    (r"(?P<level>sgc_\w+)/(?P=level)\.v", "final netlist of the level, fill cells left out", False),
    (r"(?P<level>sgc_\w+)/(?P=level)\.spef", "extracted parasitics of the level, one RC set for every corner", False),
    (r"(?P<level>sgc_\w+)/(?P=level)_spares\.tsv", "spare cells of the level: instance, cell, place, group, function, and what an ECO took",
     False),
    (r"reports/clock_latency\.rpt", "clock insertion per partition instance and memory clock pin, skew against the limits",
     False),
    (r"reports/clock_latency\.tsv", "clock insertion of every partition clock pin, register group and memory clock pin",
     False),
    (r"reports/flat_" + MODE + r"_slow\.rpt", "flat setup timing across both levels", True),
    (r"reports/flat_" + MODE + r"_fast\.rpt", "flat hold timing across both levels", True),
    (r"reports/read_views\.rpt", "the views as a chip's timer read them", False),
    (r"budgets\.rst", "port budgets of the partitions and their derivation", False),
    (r"integration\.rst", "integration notes: pins, clocks, resets, port environment and hand-off", False),
]


class ManifestError(Exception):
    pass


def describe(relative):
    for pattern, text, estimate in KINDS:
        match = re.fullmatch(pattern, relative)
        if not match:
            continue
        fields = match.groupdict()
        corner = fields.get("corner")
        if corner is None and relative.startswith("reports/flat_"):
            corner = "slow" if relative.endswith("_slow.rpt") else "fast"
        if relative.startswith("reports/clock_latency"):
            corner = "slow, fast"
        mode = fields.get("mode")
        if fields.get("grade"):
            mode = f"func at {GRADES[fields['grade']]}"
        if mode is None and re.search(r"_(slow|typical|fast)\.lib$", relative):
            mode = "func"
        if relative.startswith("reports/clock_latency"):
            mode = "func, shift"
        return {
            "level": fields.get("level") or ("sgc_top" if relative.startswith("sgc_top/") else "-"),
            "what": text,
            "corner": CORNERS.get(corner, corner) if corner else "all",
            "mode": mode or "all",
            "estimate": ESTIMATE if estimate else "-",
        }
    raise ManifestError(f"{relative} is no known view or report")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", default="work", help="folder of intermediate files, left out")
    parser.add_argument("--stamps", required=True, help="folder with the commit that built each file")
    parser.add_argument("--build", required=True, help="the release or candidate that the views hand over")
    parser.add_argument("--source", action="append", required=True, metavar="LEVEL=TEXT",
                        help="where a level's layout comes from, once for each level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sources = []
        for entry in arguments.source:
            level, _, text = entry.partition("=")
            if not level or not text.strip():
                raise ManifestError(f"no source given for '{entry}'")
            if level in dict(sources):
                raise ManifestError(f"two sources given for {level}")
            sources.append((level, text.strip()))
        head = git("rev-parse", "HEAD")
        described = git("describe", "--always", "--dirty", "--abbrev=12")
        changed = [line for line in git("status", "--porcelain").splitlines() if line]
        rows = []
        for folder, folders, files in os.walk(arguments.root):
            folders[:] = sorted(name for name in folders if os.path.relpath(os.path.join(folder, name), arguments.root)
                                != arguments.work)
            for name in sorted(files):
                path = os.path.join(folder, name)
                relative = os.path.relpath(path, arguments.root)
                if os.path.abspath(path) == os.path.abspath(arguments.out):
                    continue
                entry = describe(relative)
                stamp = os.path.join(arguments.stamps, relative)
                if not os.path.isfile(stamp):
                    raise ManifestError(f"{relative} has no record of the commit that built it")
                with open(stamp) as handle:
                    entry["commit"] = handle.read().strip()
                entry["file"] = relative
                entry["bytes"] = os.path.getsize(path)
                rows.append(entry)
        if not rows:
            raise ManifestError(f"no views in {arguments.root}")
    except (ManifestError, OSError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    columns = ["file", "bytes", "level", "mode", "corner", "commit", "estimate", "what"]
    state = f"dirty, {len(changed)} files differ from the commit" if changed else "clean"
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by handoff/manifest.py at HEAD {head} ({described}), working tree {state}\n")
        handle.write(f"# {arguments.build}: " + ", ".join(f"{level} {text}" for level, text in sources) + "\n")
        handle.write("\t".join(columns) + "\n")
        for row in sorted(rows, key=lambda row: row["file"]):
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    print(f"manifest: {arguments.build}, {len(rows)} files, HEAD {described}, working tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
