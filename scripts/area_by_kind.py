#!/usr/bin/env python3
"""Break the cell area that a layout gained between two DEFs down by kind."""

import argparse
import collections
import json
import re
import sys


class InputError(Exception):
    pass


# names that the back end gives the cells it adds
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clkload|cts_)")),
    ("hold", re.compile(r"^(hold\d+|eco_hold_\d+)$")),
    ("port buffers", re.compile(r"^port_buffer_\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire|input|output)\d+$")),
    ("repair logic", re.compile(r"^(remap|clone|gate_clone)\d+$")),
]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1).split()[0] if kind.group(1).startswith("BLOCK") else kind.group(1),
                "pins": pins,
            }
            found += 1
        if found == 0:
            raise InputError(f"LEF {path}: no MACRO with an END")
    return masters, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    for section in ("COMPONENTS", "NETS", "DESIGN"):
        if not re.search(rf"^END {section}\b", text, re.M):
            raise InputError(f"DEF {path}: no END {section}, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"DEF {path}: no UNITS")
    micron = float(units.group(1))

    rows = [(m.group(1),) + tuple(map(int, m.groups()[1:])) for m in re.finditer(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not rows:
        raise InputError(f"DEF {path}: no ROW")

    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    declared = re.search(r"COMPONENTS (\d+)", text[start:start + 40])
    if not declared or int(declared.group(1)) != len(components):
        raise InputError(f"DEF {path}: COMPONENTS declares {declared.group(1) if declared else '?'}, "
                         f"{len(components)} read")

    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    nets = {}
    for block in re.split(r";\s*\n", text[start:end]):
        head = re.match(r"\s*(?:NETS \d+\s*)?-\s+(\S+)", block)
        if not head:
            continue
        connections = block[head.end():].split("+")[0]
        pins = [(i.replace("\\", ""), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[head.group(1)] = pins
    return {"micron": micron, "rows": rows, "components": components, "nets": nets}


def core_area(layout, sites):
    # the core is the bounding box of the rows
    micron = layout["micron"]
    xs, ys, xe, ye = [], [], [], []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF given")
        xs.append(x)
        ys.append(y)
        xe.append(x + count_x * step_x)
        ye.append(y + max(count_y, 1) * round(sites[site] * micron))
    return (max(xe) - min(xs)) / micron * (max(ye) - min(ys)) / micron


def cell_kind(master, masters):
    entry = masters[master]
    if entry["class"] == "BLOCK":
        return "macro"
    if entry["class"] == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if entry["class"] == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    return "cell"


def totals(layout, masters):
    sums = collections.Counter()
    for name, master in layout["components"].items():
        if master not in masters:
            raise InputError(f"cell {name}: master {master} is in no LEF given")
        sums[cell_kind(master, masters)] += masters[master]["area"]
    return sums


def new_kind(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "other new"


def connectivity(layout, masters):
    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = layout["components"].get(inst)
            if master is None:
                raise InputError(f"net {net}: instance {inst} is not a component")
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise InputError(f"net {net}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                input_net[(inst, pin)] = net
    output_net = {}
    for net, (inst, pin) in driver.items():
        output_net[inst] = net
    ports = {net for net, pins in layout["nets"].items() for inst, _ in pins if inst == "PIN"}
    return driver, loads, input_net, output_net, ports


def sink_kind(master, pin, masters):
    if masters[master]["class"] == "BLOCK":
        return "memory input"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if REGISTER.match(master):
        if pin == "SI":
            return "scan input"
        if pin == "SE":
            return "scan enable"
        return "flop D"
    return "logic"


def hold_chains(layout, masters, hold):
    driver, loads, input_net, output_net, ports = connectivity(layout, masters)
    components = layout["components"]
    by_sink = collections.Counter()
    by_sink_area = collections.Counter()
    by_source = collections.Counter()
    by_source_area = collections.Counter()
    for cell in hold:
        area = masters[components[cell]]["area"]
        kinds = set()
        stack = [cell]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = output_net.get(current)
            if net is None:
                continue
            if net in ports and not loads[net]:
                kinds.add("output port")
            for inst, pin in loads[net]:
                if inst in hold:
                    stack.append(inst)
                else:
                    kinds.add(sink_kind(components[inst], pin, masters))
            if net in ports and loads[net]:
                kinds.add("output port")
        sink = " + ".join(sorted(kinds)) or "none"
        by_sink[sink] += 1
        by_sink_area[sink] += area

        current = cell
        source = "none"
        for _ in range(len(hold) + 1):
            pins = [p for p, d in masters[components[current]]["pins"].items() if d == "INPUT"]
            net = input_net.get((current, pins[0])) if pins else None
            if net is None:
                break
            if net not in driver:
                source = "input port" if net in ports else "none"
                break
            inst, _ = driver[net]
            if inst in hold:
                current = inst
                continue
            master = components[inst]
            if masters[master]["class"] == "BLOCK":
                source = "memory"
            elif REGISTER.match(master):
                source = "flop"
            else:
                source = "logic"
            break
        by_source[source] += 1
        by_source_area[source] += area
    return by_sink, by_sink_area, by_source, by_source_area


def breakdown(before, after, masters):
    old = before["components"]
    new = after["components"]
    rows = collections.OrderedDict()
    for kind in [k for k, _ in KINDS] + ["other new", "upsized", "downsized", "threshold swaps", "removed"]:
        rows[kind] = [0, 0.0]
    stems = collections.defaultdict(collections.Counter)
    added_hold = set()
    for name, master in new.items():
        if cell_kind(master, masters) != "cell":
            continue
        area = masters[master]["area"]
        if name not in old:
            kind = new_kind(name)
            rows[kind][0] += 1
            rows[kind][1] += area
            if kind == "other new":
                stems[kind][re.sub(r"[\d_]+$", "", name.split("/")[-1])] += 1
            if kind == "hold":
                added_hold.add(name)
        elif old[name] != master:
            change = area - masters[old[name]]["area"]
            kind = "upsized" if change > 1e-9 else "downsized" if change < -1e-9 else "threshold swaps"
            rows[kind][0] += 1
            rows[kind][1] += change
    for name, master in old.items():
        if name not in new and cell_kind(master, masters) == "cell":
            rows["removed"][0] += 1
            rows["removed"][1] -= masters[master]["area"]
    return rows, stems, added_hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="earlier DEF, such as the placed layout")
    parser.add_argument("after", help="later DEF, such as the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        before = read_def(args.before)
        after = read_def(args.after)
        sums_before = totals(before, masters)
        sums_after = totals(after, masters)
        rows, stems, added_hold = breakdown(before, after, masters)
        hold_all = {n for n in after["components"] if new_kind(n) == "hold"}
        chains = hold_chains(after, masters, hold_all)
    except InputError as error:
        print(f"area_by_kind: {error}", file=sys.stderr)
        return 2

    figures = {}
    print(f"{'':28s}{'before':>12s}{'after':>12s}")
    for label, sums, layout in (("before", sums_before, before), ("after", sums_after, after)):
        used = sums["cell"] + sums["tap"] + sums["macro"]
        try:
            core = core_area(layout, sites)
        except InputError as error:
            print(f"area_by_kind: {error}", file=sys.stderr)
            return 2
        figures[label] = {"cell_area_um2": sums["cell"], "tap_area_um2": sums["tap"],
                          "macro_area_um2": sums["macro"], "core_area_um2": core,
                          "utilisation_pct": 100.0 * used / core}
    for key, label in (("cell_area_um2", "cell area um2"), ("tap_area_um2", "taps um2"),
                       ("macro_area_um2", "macros um2"), ("core_area_um2", "core um2"),
                       ("utilisation_pct", "utilization %")):
        print(f"{label:28s}{figures['before'][key]:12.2f}{figures['after'][key]:12.2f}")

    print(f"\n{'kind':28s}{'cells':>8s}{'um2':>10s}")
    total = 0.0
    figures["kinds"] = {}
    for kind, (count, area) in rows.items():
        total += area
        figures["kinds"][kind] = {"cells": count, "um2": area}
        print(f"{kind:28s}{count:8d}{area:10.2f}")
    print(f"{'growth':28s}{'':8s}{total:10.2f}")
    check = figures["after"]["cell_area_um2"] - figures["before"]["cell_area_um2"]
    if abs(check - total) > 0.01:
        print(f"area_by_kind: kinds sum to {total:.2f} um2, the totals differ by {check:.2f}", file=sys.stderr)
        return 3
    for kind, counter in stems.items():
        print(f"  {kind}: " + ", ".join(f"{stem} {count}" for stem, count in counter.most_common(12)))

    by_sink, by_sink_area, by_source, by_source_area = chains
    hold_area = sum(by_sink_area.values())
    share = 100.0 * hold_area / figures["after"]["cell_area_um2"]
    print(f"\nhold cells in the later layout: {sum(by_sink.values())}, {hold_area:.2f} um2, "
          f"{share:.2f}% of cell area ({len(added_hold)} added since the earlier one)")
    masters_used = collections.Counter(after["components"][n] for n in hold_all)
    print("  masters: " + ", ".join(f"{m} {c}" for m, c in masters_used.most_common()))
    print(f"{'  by sink':28s}{'cells':>8s}{'um2':>10s}")
    for sink, count in by_sink.most_common():
        print(f"    {sink:24s}{count:8d}{by_sink_area[sink]:10.2f}")
    print(f"{'  by source':28s}{'cells':>8s}{'um2':>10s}")
    for source, count in by_source.most_common():
        print(f"    {source:24s}{count:8d}{by_source_area[source]:10.2f}")
    figures["hold"] = {"cells": sum(by_sink.values()), "um2": hold_area, "share_pct": share,
                       "by_sink": {k: [v, by_sink_area[k]] for k, v in by_sink.items()},
                       "by_source": {k: [v, by_source_area[k]] for k, v in by_source.items()},
                       "masters": dict(masters_used)}
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
