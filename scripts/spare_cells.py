#!/usr/bin/env python3
"""List the spare cells of a level's final layout and hold them to the spare plan."""

import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import Fault, read_def, read_lefs, read_settings

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
GROUP_FUNCTIONS = {"nand2": 2, "nor2": 2, "inv": 2, "aoi22": 1, "oai22": 1, "ao32": 1, "buf": 2, "dff": 2,
                   "tielo": 1, "tiehi": 1}
TIE_PINS = {"tielo": "L", "tiehi": "H"}
OUTPUT_PINS = {"Y", "QN", "L", "H"}


def spares_of(design):
    spares = {}
    for name, component in design["components"].items():
        if name.startswith("spare_"):
            match = SPARE.fullmatch(name)
            if not match:
                raise Fault(f"spare {name} does not follow spare_gNN_FUNCTION_K")
            spares[name] = {**component, "group": int(match.group(1)), "function": match.group(2)}
    return spares


def pins_by_instance(design):
    pins = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins[instance][pin] = net
    return pins


def read_used(path):
    # spares that a metal-only ECO took, as its assign step lists them
    columns = ["spare", "cell", "patch", "x_um", "y_um", "distance_um", "beyond_reach"]
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Fault(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Fault(f"{path}:{number}: unreadable line")
            row = dict(zip(columns, fields))
            try:
                float(row["distance_um"])
            except ValueError:
                raise Fault(f"{path}:{number}: no distance for {row['spare']}")
            if row["spare"] in used:
                raise Fault(f"{path}:{number}: {row['spare']} listed twice")
            used[row["spare"]] = row
    if not used:
        raise Fault(f"{path}: no spare listed")
    return used


def plain(name):
    return name.replace("\\", "")


def joined_logic(name, spares, pins, loads_of):
    """Non-spare load pins that a used spare's output reaches, through other spares."""
    found = set()
    seen = set()
    pending = [name]
    while pending:
        instance = pending.pop()
        if instance in seen:
            continue
        seen.add(instance)
        for pin, net in pins.get(instance, {}).items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads_of.get(net, []):
                if load == instance:
                    continue
                if load in spares:
                    pending.append(load)
                else:
                    found.add(f"{plain(load)}/{load_pin}" if load != "PIN" else f"port {plain(load_pin)}")
    return sorted(found)


def centre(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


def check(args, lines):
    macros = read_lefs(args.lef)
    settings = read_settings(args.settings)
    reach = float(settings["spare_reach"])
    channel = float(settings["channel"]) if "channel" in settings else None
    final = read_def(args.final)
    inserted = read_def(args.inserted)
    if final.get("name") != args.level or inserted.get("name") != args.level:
        raise Fault(f"the layouts hold {final.get('name')} and {inserted.get('name')}, not {args.level}")
    dbu = final["dbu"]
    spares = spares_of(final)
    planned = spares_of(inserted)
    used = read_used(args.used) if args.used else {}
    faults = []

    # every spare that the ECO lists is one of the layout's, with its cell
    for name, row in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name}, which the ECO lists as used, is no spare of the layout")
        elif spares[name]["master"] != row["cell"]:
            faults.append(f"{name} is {spares[name]['master']}, and the ECO lists it as {row['cell']}")

    # every spare of the stage is still there, with its cell
    for name, component in sorted(planned.items()):
        if name not in spares:
            faults.append(f"{name} ({component['master']}) was removed after the spare stage")
        elif spares[name]["master"] != component["master"]:
            faults.append(f"{name} changed from {component['master']} to {spares[name]['master']}")
    for name in sorted(set(spares) - set(planned)):
        faults.append(f"{name} was not made by the spare stage")
    if not planned:
        faults.append(f"{args.inserted} holds no spare cell")

    # whole groups, outputs open, inputs on the group's ties and flops on the clock tree
    groups = defaultdict(lambda: defaultdict(int))
    for name, spare in spares.items():
        groups[spare["group"]][spare["function"]] += 1
    for group, functions in sorted(groups.items()):
        if dict(functions) != GROUP_FUNCTIONS:
            faults.append(f"group {group:02d} holds {dict(functions)}")
    pins = pins_by_instance(final)
    loads_of = defaultdict(list)
    for net, connections in final["nets"].items():
        for instance, pin in connections:
            if pin not in OUTPUT_PINS or instance == "PIN":
                loads_of[net].append((instance, pin))
    clock_nets = set()
    details = {}
    for name, spare in spares.items():
        tag = f"spare_g{spare['group']:02d}"
        if name in used:
            # a used spare drives logic of the patch, and reads nets other than its group's ties
            outputs = [net for pin, net in pins.get(name, {}).items() if pin in OUTPUT_PINS]
            if not outputs or not any(load != name for net in outputs for load, _ in loads_of.get(net, [])):
                faults.append(f"{name} is listed as used by the ECO, but its output drives nothing")
            inputs = [f"{pin}={plain(net)}" for pin, net in sorted(pins.get(name, {}).items()) if pin not in OUTPUT_PINS
                      and not (spare["function"] == "dff" and pin == "CLK")]
            joins = joined_logic(name, spares, pins, loads_of)
            if not joins:
                faults.append(f"{name} is listed as used by the ECO, but reaches no logic cell")
            details[name] = {"patch": used[name]["patch"], "output": ",".join(plain(net) for net in outputs) or "-",
                             "inputs": " ".join(inputs) or "-", "joins": " ".join(joins) or "-",
                             "distance": used[name]["distance_um"], "beyond": used[name]["beyond_reach"] or "-"}
            continue
        for pin, net in pins.get(name, {}).items():
            if spare["function"] in TIE_PINS:
                if pin != TIE_PINS[spare["function"]] or net != f"{tag}_{spare['function'][3:]}":
                    faults.append(f"{name}/{pin} drives {net}")
            elif pin in OUTPUT_PINS:
                faults.append(f"{name}/{pin} drives {net}, a spare's output stays open")
            elif spare["function"] == "dff" and pin == "CLK":
                clock_nets.add(net)
            elif net not in (f"{tag}_lo", f"{tag}_hi"):
                faults.append(f"{name}/{pin} is on {net}, not on its group's ties")
        if spare["function"] == "dff" and "CLK" not in pins.get(name, {}):
            faults.append(f"{name} has no clock")
    for net in sorted(clock_nets):
        drivers = [instance for instance, pin in final["nets"][net]
                   if pin == "Y" and re.match(r"(BUF|CKBUF|ICG)", final["components"].get(instance, {}).get("master", ""))]
        if not drivers:
            faults.append(f"spare flops are clocked by {net}, which no clock buffer drives")

    # reach from every logic cell to the nearest group
    centres = defaultdict(list)
    for spare in spares.values():
        centres[spare["group"]].append(centre(spare, macros, dbu))
    group_places = {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
                    for group, places in centres.items()}
    partitions = []
    for component in final["components"].values():
        master = macros.get(component["master"])
        if master and master["class"] == "BLOCK" and component["master"].startswith("sgc_"):
            width, height = master["size"]
            if component["orient"] not in ("N", "FN", "S", "FS"):
                width, height = height, width
            partitions.append((component["x"] / dbu, component["y"] / dbu,
                               component["x"] / dbu + width, component["y"] / dbu + height))

    def in_channel(x, y):
        for x0, y0, x1, y1 in partitions:
            if math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) < channel:
                return True
        return False

    farthest = (0.0, None)
    farthest_channel = (0.0, None)
    logic = 0
    for name, component in final["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Fault(f"no LEF for {component['master']} of {name}")
        if name.startswith("spare_") or master["class"] != "CORE":
            continue
        x, y = centre(component, macros, dbu)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in group_places.values())
        if partitions and channel is not None and in_channel(x, y):
            farthest_channel = max(farthest_channel, (distance, name))
            continue
        logic += 1
        farthest = max(farthest, (distance, name))
    if logic == 0:
        faults.append("no logic cell found for the reach")
    # the stage places groups on the legal rows it sampled, so the reach holds to within 2%, as there
    if farthest[0] > reach * 1.02:
        faults.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest group, beyond the reach of {reach} um")

    area = sum(macros[spare["master"]]["size"][0] * macros[spare["master"]]["size"][1] for spare in spares.values())
    if used:
        beyond = sum(1 for row in used.values() if row["beyond_reach"])
        lines.append(f"{args.level}: {len(used)} spares used by the metal-only ECO, {len(spares) - len(used)} free, "
                     f"farthest {max(float(row['distance_um']) for row in used.values()):.1f} um from the logic that it "
                     f"joins, {beyond} beyond the reach")
    lines.append(f"{args.level}: {len(group_places)} groups, {len(spares)} spare cells, {area:.2f} um2, "
                 f"{sum(1 for s in spares.values() if s['function'] == 'dff')} flops on {len(clock_nets)} clock nets, "
                 f"farthest of {logic} logic cells {farthest[0]:.1f} um from a group (reach {reach} um)")
    if farthest_channel[1] is not None:
        lines.append(f"{args.level}: channel cells, left out of the reach, up to {farthest_channel[0]:.1f} um from a group")

    with open(args.list, "w") as table:
        table.write("instance\tcell\tx_um\ty_um\tgroup\tfunction\tstate\tpatch_gate\toutput_net\tinputs\t"
                    "joins\tdistance_um\tbeyond_reach\n")
        for name, spare in sorted(spares.items(), key=lambda item: (item[1]["group"], item[0])):
            detail = details.get(name)
            state = ["used", detail["patch"], detail["output"], detail["inputs"], detail["joins"], detail["distance"],
                     detail["beyond"]] if detail else ["free", "-", "-", "-", "-", "-", "-"]
            table.write("\t".join([name, spare["master"], f"{spare['x'] / dbu:.3f}", f"{spare['y'] / dbu:.3f}",
                                   f"g{spare['group']:02d}", spare["function"], *state]) + "\n")
    for fault in faults:
        lines.append(f"FAIL {args.level}: {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--inserted", required=True, help="DEF of the spare stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spares that a metal-only ECO took (its spares_used.tsv)")
    parser.add_argument("--list", required=True, help="spare cell list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []
    try:
        status = check(args, lines)
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        lines.append(f"FAIL {type(error).__name__}: {error}")
        status = 2
    lines.append(f"spare check {args.level} " + ("passed" if status == 0 else "FAILED"))
    print("\n".join(lines))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
