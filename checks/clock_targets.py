#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

# the specification's clock targets, in ps at the slow corner
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
SINKS = ("flop", "macro")


class TableError(Exception):
    pass


class Node:
    def __init__(self, kind, clock, pin, parent, early, late, slew):
        self.kind = kind
        self.clock = clock
        self.pin = pin
        self.parent = parent
        self.early = early
        self.late = late
        self.slew = slew
        self.children = []


def number(text, path, pin):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}: unreadable figure '{text}' at {pin}")


def read_table(path):
    header = {}
    limits = {}
    rows = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                words = line[2:].split()
                header = dict(zip(words[0:8:2], words[1:8:2]))
                header["parasitics"] = " ".join(words[7:])
            elif fields[0] == "limit" and len(fields) == 3:
                limits[fields[1]] = float(fields[2])
            elif len(fields) == 7:
                kind, clock, pin, parent, early, late, slew = fields
                rows.append(Node(kind, clock, pin, parent, number(early, path, pin), number(late, path, pin),
                                 number(slew, path, pin)))
            else:
                raise TableError(f"{path}:{line_number}: unreadable line")
    if not header.get("mode") or not header.get("corner"):
        raise TableError(f"{path}: no header")
    if not rows:
        raise TableError(f"{path}: no clock pins")
    return header, limits, rows


def graft(top_rows, partitions, key):
    # each partition's tree hangs from its clock pin at the top, shifted by that pin's arrival
    joined = []
    for node in top_rows:
        if not node.kind.startswith("block:"):
            joined.append(node)
            continue
        master = node.kind.split(":", 1)[1]
        if master not in partitions or key not in partitions[master]:
            raise TableError(f"no {key[0]} {key[1]} table of {master} for {node.pin}")
        instance, port = node.pin.rsplit("/", 1)
        _, _, rows = partitions[master][key]
        roots = [row for row in rows if row.kind == "port" and row.clock == node.clock]
        if len(roots) != 1 or roots[0].pin != port:
            raise TableError(f"{node.pin} carries {node.clock}, which does not enter {master} at {port}")
        if node.early is None or node.late is None:
            raise TableError(f"{node.clock} does not reach {node.pin}")
        joined.append(Node("tree", node.clock, node.pin, node.parent, node.early, node.late, node.slew))
        for row in rows:
            if row.clock != node.clock or row.kind == "port":
                continue
            if row.early is None or row.late is None:
                early = late = None
            else:
                early = row.early + node.early
                late = row.late + node.late
            joined.append(Node(row.kind, row.clock, f"{instance}/{row.pin}", f"{instance}/{row.parent}", early, late,
                               row.slew))
    return joined


def owner(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.split("/", 1)[0] if "/" in instance else "top"


def worst_skew(nodes, root):
    # largest late minus early arrival over pairs of sinks, less the derates on the path that they share
    order = []
    stack = [root]
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(node.children)
    high = {}
    low = {}
    worst = (float("-inf"), None, None)
    for node in reversed(order):
        if node.kind in SINKS:
            high[node.pin] = (node.late, node.pin)
            low[node.pin] = (node.early, node.pin)
            continue
        lates = sorted((high[child.pin] + (child.pin,) for child in node.children if child.pin in high), reverse=True)
        earlies = sorted(low[child.pin] + (child.pin,) for child in node.children if child.pin in low)
        if not lates:
            continue
        high[node.pin] = lates[0][:2]
        low[node.pin] = earlies[0][:2]
        pessimism = node.late - node.early
        for late in lates[:2]:
            for early in earlies[:2]:
                if late[2] != early[2]:
                    skew = late[0] - early[0] - pessimism
                    if skew > worst[0]:
                        worst = (skew, late[1], early[1])
    return worst


def judge(key, limits, rows, lines):
    mode, corner = key
    failures = []
    by_pin = {}
    for node in rows:
        if node.pin in by_pin:
            raise TableError(f"{mode} {corner}: {node.pin} appears twice")
        by_pin[node.pin] = node
    for clock in sorted({node.clock for node in rows}):
        nodes = [node for node in rows if node.clock == clock]
        roots = [node for node in nodes if node.kind == "port"]
        if len(roots) != 1:
            raise TableError(f"{mode} {corner}: {clock} has {len(roots)} ports")
        roots[0].early = roots[0].early or 0.0
        roots[0].late = roots[0].late or 0.0
        for node in nodes:
            if node.kind == "port":
                continue
            if node.parent not in by_pin:
                raise TableError(f"{mode} {corner}: {node.pin} hangs from {node.parent}, which is not in the tree")
            by_pin[node.parent].children.append(node)
        sinks = [node for node in nodes if node.kind in SINKS]
        blocks = [node for node in nodes if node.kind.startswith("block:")]
        if blocks:
            raise TableError(f"{mode} {corner}: {blocks[0].pin} is a partition that was not joined")
        unreached = [node.pin for node in nodes if node.kind != "port" and (node.early is None or node.late is None)]
        if unreached:
            failures.append(f"{clock} {mode} {corner}: no arrival at {len(unreached)} pins, first {unreached[0]}")
            continue
        if not sinks:
            raise TableError(f"{mode} {corner}: {clock} reaches no sink")

        latest = max(sinks, key=lambda node: node.late)
        earliest = min(sinks, key=lambda node: node.early)
        middles = [(node.early + node.late) / 2 for node in sinks]
        skew, late_pin, early_pin = worst_skew(nodes, roots[0])
        lines.append(f"{clock} {mode} {corner}: {len(sinks)} sinks, insertion {earliest.early:.1f} to {latest.late:.1f} ps "
                     f"(latest {latest.pin}), skew {skew:.1f} ps with the derates on unshared paths "
                     f"({late_pin} late against {early_pin} early), {max(middles) - min(middles):.1f} ps between "
                     f"mean arrivals")

        groups = defaultdict(list)
        for node in sinks:
            groups[owner(node.pin)].append(node)
        for group in sorted(groups):
            members = groups[group]
            lines.append(f"  {group:10s} {len(members):6d} sinks, insertion {min(n.early for n in members):7.1f} to "
                         f"{max(n.late for n in members):7.1f} ps")
        for node in sorted((node for node in sinks if node.kind == "macro"), key=lambda node: node.pin):
            lines.append(f"  memory {node.pin}: {node.early:.1f} to {node.late:.1f} ps")

        slewed = [node for node in nodes if node.slew is not None]
        if not slewed:
            raise TableError(f"{mode} {corner}: {clock} has no slew")
        steepest = max(slewed, key=lambda node: node.slew)
        if clock in limits:
            over = [node for node in slewed if node.slew > limits[clock]]
            lines.append(f"  clock slew at {len(slewed)} pins, largest {steepest.slew:.1f} ps at {steepest.pin}, "
                         f"limit {limits[clock]:.1f}, {len(over)} over")
            if over:
                failures.append(f"{clock} {mode} {corner}: clock slew over {limits[clock]:.1f} ps at {len(over)} pins, "
                                f"largest {steepest.slew:.1f} at {steepest.pin}")
        else:
            lines.append(f"  clock slew at {len(slewed)} pins, largest {steepest.slew:.1f} ps at {steepest.pin}, "
                         f"no clock path limit in the constraints")

        if corner == "slow":
            if latest.late > INSERTION_LIMIT:
                failures.append(f"{clock} {mode}: insertion {latest.late:.1f} ps at {latest.pin}, "
                                f"limit {INSERTION_LIMIT:.0f}")
            if skew > SKEW_LIMIT:
                failures.append(f"{clock} {mode}: skew {skew:.1f} ps between {late_pin} and {early_pin}, "
                                f"limit {SKEW_LIMIT:.0f}")
    return failures


def keyed(paths):
    tables = {}
    for path in paths:
        header, limits, rows = read_table(path)
        key = (header["mode"], header["corner"])
        if key in tables:
            raise TableError(f"two {key[0]} {key[1]} tables: {tables[key][3]} and {path}")
        tables[key] = (header, limits, rows, path)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--flat", nargs="+", default=[], help="tables of the block read flat")
    parser.add_argument("--top", nargs="+", default=[], help="tables of the top with its partitions as blocks")
    parser.add_argument("--partition", nargs="+", action="append", default=[], metavar="MASTER TABLE")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        if bool(arguments.flat) == bool(arguments.top):
            raise TableError("give either the flat tables or the top's")
        if arguments.flat:
            tables = {key: (limits, rows) for key, (_, limits, rows, _) in keyed(arguments.flat).items()}
        else:
            partitions = {}
            for master, *paths in arguments.partition:
                partitions[master] = {key: entry[:3] for key, entry in keyed(paths).items()}
            tables = {}
            for key, (_, limits, rows, _) in keyed(arguments.top).items():
                merged = dict(limits)
                for master in partitions:
                    if key in partitions[master]:
                        merged.update(partitions[master][key][1])
                tables[key] = (merged, graft(rows, partitions, key))
        for mode in arguments.modes:
            for corner in arguments.corners:
                if (mode, corner) not in tables:
                    raise TableError(f"no {mode} {corner} table")
                limits, rows = tables[(mode, corner)]
                failures += judge((mode, corner), limits, rows, lines)
    except (TableError, OSError) as error:
        print(f"clock targets: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + [f"failed: {failure}" for failure in failures]) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print(line)
    for failure in failures:
        print(f"clock targets failed: {failure}")
    if failures:
        return 1
    print(f"clock targets: pass, report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
