#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict

# the specification's clock targets, in ps at the slow corner
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
PARTITIONS = ("sgc_lane", "sgc_codec")
MEMORIES = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*)\s+\\?(\S+)\s*\(")
INSTANCE = re.compile(r"^\s*(sgc_lane|sgc_codec)\s+\\?(\S+)\s*\(")
SUMMARY = re.compile(r"^(\S+) (\S+) (\S+): (\d+) sinks, insertion (\S+) to (\S+) ps \(latest (\S+)\), skew (\S+) ps with the "
                     r"derates on unshared paths \((\S+) late against (\S+) early\), (\S+) ps between mean arrivals$")


class LatencyError(Exception):
    pass


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise LatencyError(f"{path}: unreadable figure '{text}'")


def read_table(path):
    header = {}
    rows = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                words = line[2:].split()
                header = dict(zip(words[0:6:2], words[1:6:2]))
            elif (fields[0] == "limit" and len(fields) == 3) or (fields[0] == "cells" and len(fields) == 4):
                continue
            elif len(fields) == 7:
                kind, clock, pin, parent, early, late, _ = fields
                if early == "-" or late == "-":
                    raise LatencyError(f"{path}:{line_number}: {clock} does not reach {pin}")
                rows.append((kind, clock, pin, number(early, path), number(late, path)))
            else:
                raise LatencyError(f"{path}:{line_number}: unreadable line")
    if "mode" not in header or "corner" not in header:
        raise LatencyError(f"{path}: no header")
    return (header["mode"], header["corner"]), rows


def read_memories(paths):
    # memory masters by instance, and the partition masters of the top's instances
    memories = {}
    partitions = {}
    for entry in paths:
        level, path = entry.split("=", 1)
        with open(path) as handle:
            for line in handle:
                match = MEMORIES.match(line)
                if match:
                    memories.setdefault(level, {})[match.group(2)] = match.group(1)
                match = INSTANCE.match(line)
                if match and level == "sgc_top":
                    partitions[match.group(2)] = match.group(1)
    if "sgc_top" not in memories or not partitions:
        raise LatencyError("no memories or partitions in the top's netlist")
    return memories, partitions


def master_of(pin, memories, partitions):
    instance = pin.rsplit("/", 1)[0]
    if "/" in instance:
        owner, inside = instance.split("/", 1)
        level = partitions.get(owner)
        if level is None or inside not in memories.get(level, {}):
            raise LatencyError(f"no memory master for {pin}")
        return memories[level][inside]
    if instance not in memories["sgc_top"]:
        raise LatencyError(f"no memory master for {pin}")
    return memories["sgc_top"][instance]


def read_targets(path, status_path):
    summaries = {}
    failures = []
    with open(status_path) as handle:
        status = handle.read().strip()
    try:
        handle = open(path)
    except OSError:
        raise LatencyError(f"the clock targets did not run (status {status}), no {path}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SUMMARY.match(line)
            if match:
                clock, mode, corner = match.group(1, 2, 3)
                summaries[(clock, mode, corner)] = {
                    "sinks": int(match.group(4)), "skew": float(match.group(8)), "late_pin": match.group(9),
                    "early_pin": match.group(10), "spread": float(match.group(11))}
            elif line.startswith("failed: "):
                failures.append(line[len("failed: "):])
    if status not in ("0", "1") or (status == "1") != bool(failures):
        raise LatencyError(f"the clock targets ended with status {status} and {len(failures)} failures")
    return summaries, failures


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="clock tables of the block read flat")
    parser.add_argument("--top", nargs="+", required=True, help="clock tables of the top with its partitions as blocks")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="LEVEL=NETLIST")
    parser.add_argument("--targets", required=True, help="report of the clock targets on the flat tables")
    parser.add_argument("--targets-status", required=True)
    parser.add_argument("--memory-pins", type=int, required=True, help="memory clock pins the block must have")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    lines = []
    table = [["clock", "mode", "corner", "item", "name", "master", "pins", "early", "mean", "late"]]
    try:
        memories, partitions = read_memories(arguments.netlist)
        summaries, failures = read_targets(arguments.targets, arguments.targets_status)
        tops = dict(read_table(path) for path in arguments.top)
        flats = dict(read_table(path) for path in arguments.flat)
        if set(tops) != set(flats):
            raise LatencyError("the flat and the top's tables cover different modes and corners")

        lines += [f"Clock latency of sgc_top, built from commit {arguments.commit}", ""]
        lines += textwrap.wrap(
            "Insertion is counted from the block's clock port, in ps, to each partition instance's clock pin and to "
            "the flops and memory clock pins behind it, early and late with the 5% derates, read flat with the "
            "extracted parasitics of every level. The mean of a group is that of its flops' midway arrivals. The skew "
            "is the checks' own figure over every flop and memory clock pin of the block, partition boundaries "
            "included, with the derates on the paths that two sinks do not share. The specification's limits hold at "
            f"the slow corner: insertion at most {INSERTION_LIMIT:.0f} ps and skew at most {SKEW_LIMIT:.0f} ps. The "
            "memories' clock pin loads come from their typical-only views.", 110)
        verdicts = []
        for mode, corner in sorted(flats, key=lambda key: (key[0], key[1] != "slow")):
            top_rows = tops[(mode, corner)]
            flat_rows = flats[(mode, corner)]
            for clock in sorted({row[1] for row in flat_rows}):
                groups = defaultdict(lambda: {"flop": [], "macro": []})
                for kind, row_clock, pin, early, late in flat_rows:
                    if row_clock != clock or kind not in ("flop", "macro"):
                        continue
                    owner = pin.split("/", 1)[0] if "/" in pin.rsplit("/", 1)[0] else "top"
                    groups[owner][kind].append((pin, early, late))
                pins = {row[2].split("/", 1)[0]: row for row in top_rows if row[1] == clock and row[0].startswith("block:")}
                if set(pins) != set(partitions):
                    raise LatencyError(f"{clock} {mode} {corner}: partition clock pins {sorted(pins)}, "
                                       f"instances {sorted(partitions)}")
                summary = summaries.get((clock, mode, corner))
                if summary is None:
                    raise LatencyError(f"no clock targets for {clock} {mode} {corner}")

                lines += ["", f"{clock}, {mode}, {corner} corner", ""]
                lines.append(f"  {'instance':10s} {'clock pin':>15s} {'flops':>6s} {'earliest':>9s} {'mean':>7s} "
                             f"{'latest':>7s} {'memory pins':>12s} {'earliest':>9s} {'latest':>7s}")
                for owner in ["top"] + sorted(partitions):
                    group = groups.get(owner)
                    if owner == "top":
                        pin_text = "-"
                    else:
                        _, _, pin, early, late = pins[owner]
                        pin_text = f"{early:.1f} {late:.1f}"
                        table.append([clock, mode, corner, "clock pin", pin, partitions[owner], 1,
                                      f"{early:.1f}", f"{(early + late) / 2:.1f}", f"{late:.1f}"])
                    flops = group["flop"] if group else []
                    macros = group["macro"] if group else []
                    if not flops:
                        raise LatencyError(f"{clock} {mode} {corner}: no flops in {owner}")
                    middle = mean([(early + late) / 2 for _, early, late in flops])
                    earliest = min(early for _, early, _ in flops)
                    latest = max(late for _, _, late in flops)
                    table.append([clock, mode, corner, "flops", owner, partitions.get(owner, "sgc_top"), len(flops),
                                  f"{earliest:.1f}", f"{middle:.1f}", f"{latest:.1f}"])
                    memory_text = f"{len(macros):12d} {min(e for _, e, _ in macros):9.1f} " \
                                  f"{max(l for _, _, l in macros):7.1f}" if macros else f"{0:12d} {'-':>9s} {'-':>7s}"
                    lines.append(f"  {owner:10s} {pin_text:>15s} {len(flops):6d} {earliest:9.1f} {middle:7.1f} "
                                 f"{latest:7.1f} {memory_text}")

                sinks = [entry for group in groups.values() for kind in ("flop", "macro") for entry in group[kind]]
                latest = max(sinks, key=lambda entry: entry[2])
                earliest = min(sinks, key=lambda entry: entry[1])
                lines.append(f"  block: {len(sinks)} sinks, insertion {earliest[1]:.1f} to {latest[2]:.1f} ps "
                             f"(latest {latest[0]}), skew {summary['skew']:.1f} ps ({summary['late_pin']} late against "
                             f"{summary['early_pin']} early), {summary['spread']:.1f} ps between mean arrivals")
                if len(sinks) != summary["sinks"]:
                    raise LatencyError(f"{clock} {mode} {corner}: {len(sinks)} sinks, the clock targets count "
                                       f"{summary['sinks']}")
                if corner == "slow":
                    insertion_ok = latest[2] <= INSERTION_LIMIT
                    skew_ok = summary["skew"] <= SKEW_LIMIT
                    verdicts.append(f"{clock} {mode}: insertion {latest[2]:.1f} ps against {INSERTION_LIMIT:.0f}, "
                                    f"{'met' if insertion_ok else 'MISSED'}; skew {summary['skew']:.1f} ps against "
                                    f"{SKEW_LIMIT:.0f}, {'met' if skew_ok else 'MISSED'}")

                memory_pins = sorted((entry for group in groups.values() for entry in group["macro"]),
                                     key=lambda entry: entry[0])
                if memory_pins:
                    if len(memory_pins) != arguments.memory_pins:
                        raise LatencyError(f"{clock} {mode} {corner}: {len(memory_pins)} memory clock pins, "
                                           f"not {arguments.memory_pins}")
                    lines += ["", f"  memory clock pins of {clock}, {mode}, {corner} corner", ""]
                    lines.append(f"  {'pin':52s} {'memory':20s} {'early':>7s} {'late':>7s}")
                    for pin, early, late in memory_pins:
                        master = master_of(pin, memories, partitions)
                        lines.append(f"  {pin:52s} {master:20s} {early:7.1f} {late:7.1f}")
                        table.append([clock, mode, corner, "memory pin", pin, master, 1, f"{early:.1f}",
                                      f"{(early + late) / 2:.1f}", f"{late:.1f}"])

        lines += ["", "Against the limits at the slow corner", ""] + [f"  {verdict}" for verdict in verdicts]
        lines += ["", "Clock targets of the checks on the same tables", ""]
        with open(arguments.targets) as handle:
            lines += [f"  {line.rstrip()}" for line in handle]
        if failures:
            lines += ["", f"The clock targets are missed in {len(failures)} places, listed above."]
    except (LatencyError, OSError) as error:
        print(f"clock latency: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join("\t".join(str(field) for field in row) for row in table) + "\n")
    for verdict in verdicts:
        print(f"clock latency: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
