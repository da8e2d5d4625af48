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
    cells = {}
    rows = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                words = line[2:].split()
                header = dict(zip(words[0:8:2], words[1:8:2]))
                header["parasitics"] = " ".join(words[7:])
            elif fields[0] == "limit" and len(fields) == 3:
                limits[fields[1]] = number(fields[2], path, "limit")
            elif fields[0] == "cells" and len(fields) == 4:
                cells[fields[1]] = (int(number(fields[2], path, "cells")), number(fields[3], path, "cells"))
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
    return header, limits, cells, rows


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
        _, _, _, rows = partitions[master][key]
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


def link(rows, where):
    # each clock's tree from its port, with the children of every pin
    by_pin = {}
    for node in rows:
        node.children = []
        if node.pin in by_pin:
            raise TableError(f"{where}: {node.pin} appears twice")
        by_pin[node.pin] = node
    trees = {}
    for clock in sorted({node.clock for node in rows}):
        nodes = [node for node in rows if node.clock == clock]
        roots = [node for node in nodes if node.kind == "port"]
        if len(roots) != 1:
            raise TableError(f"{where}: {clock} has {len(roots)} ports")
        roots[0].early = roots[0].early or 0.0
        roots[0].late = roots[0].late or 0.0
        for node in nodes:
            if node.kind == "port":
                continue
            if node.parent not in by_pin:
                raise TableError(f"{where}: {node.pin} hangs from {node.parent}, which is not in the tree")
            by_pin[node.parent].children.append(node)
        trees[clock] = (roots[0], nodes)
    return trees


def depths(root):
    # cells passed from the clock port, counted at their outputs
    depth = {root.pin: 0}
    stack = [root]
    while stack:
        node = stack.pop()
        for child in node.children:
            passed = node.kind == "tree" and child.kind == "tree" and \
                child.pin.rsplit("/", 1)[0] == node.pin.rsplit("/", 1)[0]
            depth[child.pin] = depth[node.pin] + passed
            stack.append(child)
    return depth


def slew_figures(where, clock, limits, nodes):
    # the largest clock slew of a tree against the clock path limit of the constraints, and what fails
    unread = [node.pin for node in nodes if node.slew is None]
    if unread:
        raise TableError(f"{where}: {clock} has no slew at {len(unread)} pins, first {unread[0]}")
    worst = max(nodes, key=lambda node: node.slew)
    limit = limits.get(clock)
    failure = None
    if limit is None:
        over = []
        failure = f"{clock} {where}: no clock path limit in the constraints, largest clock slew {worst.slew:.1f} ps " \
                  f"at {worst.pin}"
    else:
        over = [node for node in nodes if node.slew > limit]
        if over:
            failure = f"{clock} {where}: clock slew over {limit:.1f} ps at {len(over)} pins, largest {worst.slew:.1f} " \
                      f"at {worst.pin}"
    return worst, limit, over, failure


def judge(key, limits, rows, lines, slew=True):
    mode, corner = key
    failures = []
    for clock, (root, nodes) in link(rows, f"{mode} {corner}").items():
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
        skew, late_pin, early_pin = worst_skew(nodes, root)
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

        if slew:
            worst, limit, over, failure = slew_figures(f"{mode} {corner}", clock, limits, nodes)
            if limit is None:
                lines.append(f"  clock slew at {len(nodes)} pins, largest {worst.slew:.1f} ps at {worst.pin}, "
                             f"no clock path limit in the constraints")
            else:
                lines.append(f"  clock slew at {len(nodes)} pins, largest {worst.slew:.1f} ps at {worst.pin}, "
                             f"limit {limit:.1f}, {len(over)} over")
            if failure:
                failures.append(failure)

        if corner == "slow":
            if latest.late > INSERTION_LIMIT:
                failures.append(f"{clock} {mode}: insertion {latest.late:.1f} ps at {latest.pin}, "
                                f"limit {INSERTION_LIMIT:.0f}")
            if skew > SKEW_LIMIT:
                failures.append(f"{clock} {mode}: skew {skew:.1f} ps between {late_pin} and {early_pin}, "
                                f"limit {SKEW_LIMIT:.0f}")
    return failures


def own_tree(level, key, cells, rows):
    # a level's own tree from its clock port: registers and memories as sinks, partitions' clock pins apart
    mode, corner = key
    figures = {}
    for clock, (root, nodes) in link(rows, f"{level} {mode} {corner}").items():
        unreached = [node.pin for node in nodes if node.kind != "port" and (node.early is None or node.late is None)]
        if unreached:
            raise TableError(f"{level} {mode} {corner}: {clock} does not reach {len(unreached)} pins, first "
                             f"{unreached[0]}")
        sinks = [node for node in nodes if node.kind in SINKS]
        blocks = [node for node in nodes if node.kind.startswith("block:")]
        if not sinks:
            raise TableError(f"{level} {mode} {corner}: {clock} reaches no sink")
        if clock not in cells:
            raise TableError(f"{level} {mode} {corner}: no tree cells of {clock}")
        depth = depths(root)
        skew, _, _ = worst_skew(nodes, root)
        figures[clock] = {
            "sinks": len(sinks), "depth": [depth[node.pin] for node in sinks], "cells": cells[clock],
            "early": min(node.early for node in sinks), "late": max(node.late for node in sinks), "skew": skew,
            "blocks": blocks, "block_depth": [depth[node.pin] for node in blocks]}
    return figures


def block_tree(key, rows):
    mode, corner = key
    figures = {}
    for clock, (root, nodes) in link(rows, f"block {mode} {corner}").items():
        sinks = [node for node in nodes if node.kind in SINKS]
        if not sinks or any(node.early is None or node.late is None for node in sinks):
            raise TableError(f"block {mode} {corner}: {clock} reaches no sink, or not every one")
        depth = depths(root)
        skew, _, _ = worst_skew(nodes, root)
        figures[clock] = {"sinks": len(sinks), "depth": [depth[node.pin] for node in sinks],
                          "early": min(node.early for node in sinks), "late": max(node.late for node in sinks),
                          "skew": skew}
    return figures


def spread(values):
    return f"{min(values):>3d}-{max(values):<2d}"


def level_table(levels, joined, flat, modes, corners, lines):
    # every level's own tree, then the block's from the levels joined and read flat
    lines.append(f"{'level':12s} {'clock':9s} {'mode':6s} {'corner':8s} {'sinks':>6s} {'depth':>6s} {'cells':>6s} "
                 f"{'area um2':>9s} {'insertion ps':>16s} {'skew ps':>8s}")
    for mode in modes:
        for corner in corners:
            key = (mode, corner)
            clocks = sorted({clock for level in levels for clock in levels[level].get(key, {})})
            for clock in clocks:
                for level in levels:
                    if key not in levels[level] or clock not in levels[level][key]:
                        raise TableError(f"{level} {mode} {corner}: no tree of {clock}")
                    entry = levels[level][key][clock]
                    count, area = entry["cells"]
                    lines.append(f"{level:12s} {clock:9s} {mode:6s} {corner:8s} {entry['sinks']:6d} "
                                 f"{spread(entry['depth'])} {count:6d} {area:9.1f} "
                                 f"{entry['early']:7.1f} to {entry['late']:5.1f} {entry['skew']:8.1f}")
                    if entry["blocks"]:
                        lines.append(f"{'':12s} {clock:9s} {mode:6s} {corner:8s} {len(entry['blocks']):6d} "
                                     f"{spread(entry['block_depth'])} {'':6s} {'':9s} "
                                     f"{min(node.early for node in entry['blocks']):7.1f} to "
                                     f"{max(node.late for node in entry['blocks']):5.1f} {'':8s}  partition clock pins")
                for name, table in (("block joined", joined), ("block flat", flat)):
                    if key not in table:
                        continue
                    if clock not in table[key]:
                        raise TableError(f"{name} {mode} {corner}: no tree of {clock}")
                    entry = table[key][clock]
                    lines.append(f"{name:12s} {clock:9s} {mode:6s} {corner:8s} {entry['sinks']:6d} "
                                 f"{spread(entry['depth'])} {'':6s} {'':9s} {entry['early']:7.1f} to {entry['late']:5.1f} "
                                 f"{entry['skew']:8.1f}")


def slew_table(tables, modes, corners, lines):
    # the largest clock slew of every level's own tree, each level with the constraints of its own layout
    failures = []
    lines.append(f"{'level':10s} {'clock':9s} {'mode':6s} {'corner':8s} {'pins':>6s} {'slew ps':>8s} {'limit ps':>9s} "
                 f"{'margin ps':>10s}  pin")
    clocks = {node.clock for entries in tables.values() for entry in entries.values() for node in entry[3]}
    for level in tables:
        for mode in modes:
            for corner in corners:
                if (mode, corner) not in tables[level]:
                    raise TableError(f"no {mode} {corner} table of {level}")
                _, limits, _, rows = tables[level][(mode, corner)]
                where = f"{level} {mode} {corner}"
                trees = link(rows, where)
                if set(trees) != clocks:
                    raise TableError(f"{where}: no tree of {', '.join(sorted(clocks - set(trees)))}")
                for clock, (_, nodes) in trees.items():
                    worst, limit, over, failure = slew_figures(where, clock, limits, nodes)
                    limit_text = "-" if limit is None else f"{limit:.1f}"
                    margin_text = "-" if limit is None else f"{limit - worst.slew:.1f}"
                    lines.append(f"{level:10s} {clock:9s} {mode:6s} {corner:8s} {len(nodes):6d} {worst.slew:8.1f} "
                                 f"{limit_text:>9s} {margin_text:>10s}  {worst.pin}")
                    if failure:
                        failures.append(failure)
    return failures


def keyed(paths):
    tables = {}
    for path in paths:
        header, limits, cells, rows = read_table(path)
        key = (header["mode"], header["corner"])
        if key in tables:
            raise TableError(f"two {key[0]} {key[1]} tables: {tables[key][4]} and {path}")
        tables[key] = (header, limits, cells, rows, path)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--flat", nargs="+", default=[], help="tables of the block read flat")
    parser.add_argument("--top", nargs="+", default=[], help="tables of the top with its partitions as blocks")
    parser.add_argument("--partition", nargs="+", action="append", default=[], metavar="MASTER TABLE")
    parser.add_argument("--slew", action="store_true", help="judge the clock slew of every level's own tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        if arguments.flat and not arguments.top:
            tables = {key: entry[1:4] for key, entry in keyed(arguments.flat).items()}
            for mode in arguments.modes:
                for corner in arguments.corners:
                    if (mode, corner) not in tables:
                        raise TableError(f"no {mode} {corner} table")
                    limits, _, rows = tables[(mode, corner)]
                    failures += judge((mode, corner), limits, rows, lines)
        elif arguments.top:
            levels = {}
            for master, *paths in [["top"] + arguments.top] + arguments.partition:
                entries = {key: entry[:4] for key, entry in keyed(paths).items()}
                names = {entry[0].get("level") for entry in entries.values()}
                if len(names) != 1 or None in names:
                    raise TableError(f"the tables of {master} name {len(names)} levels")
                if master != "top" and names != {master}:
                    raise TableError(f"the tables given for {master} are of {names.pop()}")
                levels[names.pop()] = entries
            if arguments.slew:
                failures += slew_table(levels, arguments.modes, arguments.corners, lines)
            else:
                top = next(iter(levels))
                partitions = {level: entries for level, entries in levels.items() if level != top}
                own = {level: {} for level in levels}
                joined = {}
                joined_lines = []
                for mode in arguments.modes:
                    for corner in arguments.corners:
                        key = (mode, corner)
                        for level, entries in levels.items():
                            if key not in entries:
                                raise TableError(f"no {mode} {corner} table of {level}")
                            _, _, cells, rows = entries[key]
                            own[level][key] = own_tree(level, key, cells, rows)
                        # the specification's insertion and skew are judged on the levels joined, and the clock
                        # slew on each level alone
                        rows = graft(levels[top][key][3], partitions, key)
                        failures += judge(key, {}, rows, joined_lines, slew=False)
                        joined[key] = block_tree(key, rows)
                flat = {key: block_tree(key, entry[3]) for key, entry in keyed(arguments.flat).items()}
                level_table(own, joined, flat, arguments.modes, arguments.corners, lines)
                lines += [""] + joined_lines
        else:
            raise TableError("give the flat tables, or the top's with those of its partitions")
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
