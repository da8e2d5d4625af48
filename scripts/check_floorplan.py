#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS",
                "PROPERTYDEFINITIONS", "COMPONENTS", "PINS", "NETS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "FW": "MXR90", "E": "R270", "FE": "MYR90"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SUPPLY_USES = {"POWER", "GROUND"}


class Fault(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", text)
            if not match:
                raise Fault(f"{path}:{number}: not a plain setting: {text}")
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        pin_use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin is not None and pin_use not in SUPPLY_USES:
                    rect = tuple(float(value) for value in words[1:5])
                    macros[name]["pins"].append(rect)
                    macros[name].setdefault("pin_rects", {}).setdefault(pin, rect)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    section = None
    statement = []
    declared = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if keyword in DEF_SECTIONS:
                    section = keyword
                    if len(words) > 1 and words[1].isdigit():
                        declared[section] = int(words[1])
                elif keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    design["dbu"] = int(words[3])
                elif keyword == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif keyword == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, count * step))
                elif keyword not in DEF_STATEMENTS:
                    raise Fault(f"{path}:{number}: unknown statement {keyword}")
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                continue
            if words[0] == "-" and statement:
                raise Fault(f"{path}:{number}: statement before it has no end")
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise Fault(f"{path}:{number}: cannot read {' '.join(statement[:4])}")
            parse_statement(design, section, statement, f"{path}:{number}")
            statement = []
    if not ended or section is not None or "die" not in design or "dbu" not in design:
        raise Fault(f"{path}: incomplete DEF")
    if declared.get("COMPONENTS", 0) != len(design["components"]):
        raise Fault(f"{path}: {len(design['components'])} components read, {declared.get('COMPONENTS', 0)} declared")
    return design


def placement(words, where):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    if "UNPLACED" in words:
        return "UNPLACED", 0, 0, "N"
    raise Fault(f"{where}: no placement in {' '.join(words[:4])}")


def parse_statement(design, section, words, where):
    name = words[1]
    if section == "COMPONENTS":
        status, x, y, orient = placement(words, where)
        design["components"][name] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
    elif section == "PINS":
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        rects = []
        for i, word in enumerate(words):
            if word == "LAYER":
                rects.append([int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])])
        status, x, y, orient = placement(words, where)
        if orient != "N":
            raise Fault(f"{where}: pin {name} has orientation {orient}")
        design["pins"][name] = {"use": use, "layers": layers, "status": status, "x": x, "y": y, "rects": rects}
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
    else:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                if re.fullmatch(r"M\d+|Pad", words[index + 1]):
                    design["supply_layers"].add(words[index + 1])


def core_box(design):
    """Bounding box of the rows, the top row included."""
    if not design["rows"]:
        raise Fault("DEF has no rows")
    row_ys = sorted({y for _, y, _ in design["rows"]})
    if len(row_ys) < 2:
        raise Fault("DEF has a single row height")
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    return (min(x for x, _, _ in design["rows"]), row_ys[0],
            max(x + width for x, _, width in design["rows"]), row_ys[-1] + row_height)


def occupied_area(design, macros):
    """Area in um2 of cells, taps and macros, with fill and decap (spacers) left out."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise Fault(f"no LEF for {component['master']} of {name}")
        kind = {"BLOCK": "macros", "CORE WELLTAP": "taps", "CORE SPACER": None}.get(master["class"], "cells")
        if kind:
            width, height = master["size"]
            areas[kind] += width * height
    return areas


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Fault(f"unknown layer {layer}")
    return int(match.group(1))


def box_of(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def pin_side(master):
    width, height = master["size"]
    sides = set()
    for x0, y0, x1, y1 in master["pins"]:
        if x0 <= 0.0:
            sides.add("west")
        elif x1 >= width:
            sides.add("east")
        elif y0 <= 0.0:
            sides.add("south")
        elif y1 >= height:
            sides.add("north")
        else:
            sides.add("inside")
    return sides


class Netlist:
    def __init__(self, design):
        self.nets = design["nets"]
        self.net_of = {}
        self.port_net = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(component, pin)] = net
        self.components = design["components"]

    def master(self, component):
        return self.components[component]["master"]

    def loads_through_buffers(self, net, wanted):
        """Pins named in wanted and ports behind a net and any buffers that it drives."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.nets[current]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin in wanted:
                    found.append((component, pin))
                elif pin == "A" and BUFFERS.match(self.master(component)):
                    output = self.net_of.get((component, "Y"))
                    if output is not None:
                        queue.append(output)
        return found

    def upstream_pins(self, net):
        """Pins on the first net upstream of this one that no buffer drives."""
        for _ in range(64):
            drivers = [(owner, pin) for owner, pin in self.nets[net]
                       if owner == "PIN" or pin in ("Y", "QN", "GCLK") or not BUFFERS.match(self.master(owner))]
            buffers = [(owner, pin) for owner, pin in self.nets[net]
                       if owner != "PIN" and pin == "Y" and BUFFERS.match(self.master(owner))]
            if buffers:
                net = self.net_of.get((buffers[0][0], "A"))
                if net is None:
                    break
                continue
            return drivers
        return []

    def clock_root(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                break
            ports = [pin for owner, pin in self.nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in self.nets[net]
                       if owner != "PIN" and pin in ("Y", "GCLK")]
            if len(drivers) != 1 or not CLOCK_CELLS.match(self.master(drivers[0][0])):
                raise Fault(f"clock of {component} comes from {drivers}")
            owner = drivers[0][0]
            net = self.net_of.get((owner, "CLK" if self.master(owner).startswith("ICG") else "A"))
        raise Fault(f"clock pin of {component} has no source")


def check(args):
    faults = []
    settings = read_settings(args.settings)
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)[args.level]
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    micron = lambda value: value / dbu

    def need(condition, message):
        if not condition:
            faults.append(message)

    def setting(name):
        if name not in settings:
            raise Fault(f"{args.settings}: no setting {name}")
        return settings[name]

    # outline
    die_size = (micron(die[2] - die[0]), micron(die[3] - die[1]))
    need(abs(die_size[0] - targets["die_um"][0]) < 1e-3 and abs(die_size[1] - targets["die_um"][1]) < 1e-3,
         f"die {die_size[0]} x {die_size[1]} um, target {targets['die_um']}")
    need(float(setting("die_width")) == targets["die_um"][0] and float(setting("die_height")) == targets["die_um"][1],
         "die in the settings differs from the target")
    if "aspect" in targets:
        need(abs(die_size[0] / die_size[1] - targets["aspect"]) < 2e-3,
             f"die aspect {die_size[0] / die_size[1]:.4f}, target {targets['aspect']:.4f}")

    # rows and utilization
    core = core_box(design)
    core_area = micron(core[2] - core[0]) * micron(core[3] - core[1])
    short_rows = [width for _, _, width in design["rows"] if micron(width) < targets["min_row_um"]]
    need(not short_rows, f"{len(short_rows)} rows shorter than {targets['min_row_um']} um, which get no taps")
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
    utilization = 100.0 * sum(occupied_area(design, macros).values()) / core_area
    # early tolerance of the project's own
    if "utilization_pct" in targets:
        tolerance = targets["early_utilization_tolerance_pct"]
        need(abs(utilization - targets["utilization_pct"]) <= tolerance,
             f"utilization {utilization:.1f}%, outside the early tolerance of {tolerance} points around "
             f"{targets['utilization_pct']}%")

    # macros: count, orientation, keep-outs, pins toward logic
    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"}
    need(len(blocks) == targets["macro_count"], f"{len(blocks)} macros, target {targets['macro_count']}")
    keepout = round(targets["macro_keepout_um"] * dbu)
    need(float(setting("macro_halo_x")) >= targets["macro_keepout_um"] and
         float(setting("macro_halo_y")) >= targets["macro_keepout_um"], "macro halo in the settings is under the keep-out")
    boxes = {name: box_of(component, macros, dbu) for name, component in blocks.items()}
    cells = [(name, box_of(component, macros, dbu)) for name, component in design["components"].items()
             if name not in blocks and macros[component["master"]]["class"] != "CORE WELLTAP"]
    for name, component in blocks.items():
        orient = ORIENTATIONS[component["orient"]]
        need(orient in targets["macro_orientations"], f"macro {name} in {orient}")
        need(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is {component['status']}")
        x0, y0, x1, y1 = boxes[name]
        need(x0 >= die[0] and y0 >= die[1] and x1 <= die[2] and y1 <= die[3], f"macro {name} leaves the die")
        for other, (a0, b0, a1, b1) in boxes.items():
            if other > name and x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                faults.append(f"macros {name} and {other} overlap")
        intruders = [cell for cell, (a0, b0, a1, b1) in cells
                     if a0 < x1 + keepout and x0 - keepout < a1 and b0 < y1 + keepout and y0 - keepout < b1]
        need(not intruders, f"{len(intruders)} cells inside the keep-out of {name}, such as {intruders[:3]}")
        sides = pin_side(macros[component["master"]])
        if len(sides) != 1 or sides <= {"north", "south"}:
            continue
        grid = round(targets.get("macro_grid_um", 0.0) * dbu)
        need(not grid or y0 % grid == 0,
             f"macro {name} stands at y = {y0 / dbu} um, off the {targets.get('macro_grid_um')} um grid of its side pins")
        facing = sides.pop()
        if orient == "MY":
            facing = {"east": "west", "west": "east"}[facing]
        reach = round(targets["pin_clearance_um"] * dbu)
        strip = (x1, y0, x1 + reach, y1) if facing == "east" else (x0 - reach, y0, x0, y1)
        need(strip[0] >= die[0] and strip[2] <= die[2], f"pins of macro {name} face the die edge")
        for other, (a0, b0, a1, b1) in boxes.items():
            if other != name and strip[0] < a1 and a0 < strip[2] and strip[1] < b1 and b0 < strip[3]:
                faults.append(f"pins of macro {name} face macro {other}")

    # channels between partitions, and between a partition and the die edge
    partitions = {name: boxes[name] for name, component in blocks.items()
                  if component["master"] in targets.get("partitions", [])}
    widest = round(targets.get("max_channel_um", 0.0) * dbu)
    for name, (x0, y0, x1, y1) in partitions.items():
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        for other, (a0, b0, a1, b1) in partitions.items():
            if other == name:
                continue
            if b0 < y1 and y0 < b1:
                if a1 <= x0:
                    gaps["west"] = min(gaps["west"], x0 - a1)
                if a0 >= x1:
                    gaps["east"] = min(gaps["east"], a0 - x1)
            if a0 < x1 and x0 < a1:
                if b1 <= y0:
                    gaps["south"] = min(gaps["south"], y0 - b1)
                if b0 >= y1:
                    gaps["north"] = min(gaps["north"], b0 - y1)
        for side, gap in gaps.items():
            if f"{name} {side}" not in targets.get("channel_exempt", []):
                need(gap <= widest, f"channel {side} of {name} is {micron(gap):.3f} um, at most {micron(widest)}")

    # pins
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            need(pin["layers"] and all(layer == targets["supply_pin_layer"] for layer in pin["layers"]),
                 f"supply pin {name} on {pin['layers']}")
            continue
        need(pin["status"] in ("FIXED", "PLACED"), f"pin {name} is not placed")
        need(all(layer in targets["pin_layers"] for layer in pin["layers"]), f"pin {name} on {pin['layers']}")
        x, y = pin["x"], pin["y"]
        rect = pin["rects"][0]
        edges = {"west": x + rect[0] <= die[0], "east": x + rect[2] >= die[2],
                 "south": y + rect[1] <= die[1], "north": y + rect[3] >= die[3]}
        side = [edge for edge, touches in edges.items() if touches]
        expected = None
        for pattern, edge in targets["pin_sides"].items():
            if fnmatch.fnmatchcase(name, pattern):
                expected = edge
                break
        if expected is None:
            faults.append(f"pin {name} has no target side")
            continue
        need(side == [expected], f"pin {name} on {side}, target {expected}")
        if "pin_span_um" in targets and expected in ("east", "west"):
            need(micron(die[3] - y) <= targets["pin_span_um"], f"pin {name} below the upper {targets['pin_span_um']} um")
    if "stacked_partition" in targets:
        netlist = Netlist(design)
        stacked = targets["stacked_partition"]
        origin = design["components"][stacked]
        rects = macros[origin["master"]].get("pin_rects", {})
        for name, pin in design["pins"].items():
            if pin["use"] in SUPPLY_USES:
                continue
            net = netlist.port_net[name]
            ends = netlist.loads_through_buffers(net, set(rects)) + netlist.upstream_pins(net)
            inner = [pin_name for owner, pin_name in ends if owner == stacked and rects[pin_name][1] <= 0.0]
            if not inner:
                continue
            x0, _, x1, _ = rects[inner[0]]
            inner_x = origin["x"] + round((x0 + x1) / 2 * dbu)
            port_x = pin["x"] + (pin["rects"][0][0] + pin["rects"][0][2]) // 2
            need(abs(inner_x - port_x) <= 1, f"pin {name} is {micron(port_x - inner_x):+.3f} um off {stacked}/{inner[0]}")
    if "pin_order" in targets:
        edge = targets["pin_order_edge"]
        along = sorted((pin["x"] if edge in ("south", "north") else -pin["y"], name)
                       for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES)
        group_of = []
        for _, name in along:
            groups = [i for i, pattern in enumerate(targets["pin_order"]) if fnmatch.fnmatchcase(name, pattern)]
            group_of.append(groups[0] if groups else None)
        need(None not in group_of and group_of == sorted(group_of), f"pins out of the order {targets['pin_order']}")
        for pattern in targets["pin_order"]:
            bits = [(int(m.group(1)), position) for position, (_, name) in enumerate(along)
                    if fnmatch.fnmatchcase(name, pattern) and (m := re.search(r"\[(\d+)\]$", name))]
            need(bits == sorted(bits), f"bits of {pattern} are not in ascending order")

    # routing layers
    need(setting("max_layer") == targets["max_layer"], f"max_layer {setting('max_layer')}, target {targets['max_layer']}")
    need(setting("supply_pin_layer") == targets["supply_pin_layer"], "supply_pin_layer differs from the target")
    top = layer_number(targets["max_supply_layer"])
    need(all(layer_number(layer) <= top for layer in design["supply_layers"]),
         f"supply wires on {sorted(design['supply_layers'])}, above {targets['max_supply_layer']}")
    need(design["supply_layers"] >= set(targets["supply_layers"]),
         f"supply wires on {sorted(design['supply_layers'])}, target {targets['supply_layers']}")

    # scan chains
    netlist = Netlist(design)
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in design["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    need(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    sync = targets["sync_flops"]
    chained = set()
    lengths = defaultdict(list)
    chain_count = sum(targets["chains"].values())
    need(int(setting("clk_chains")) == targets["chains"]["clk"] and
         int(setting("ring_chains")) == targets["chains"]["ring_clk"], "chain counts in the settings differ from the target")
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in netlist.port_net:
            raise Fault(f"no net on {port}")
        net = netlist.port_net[port]
        chain = []
        while True:
            found = [entry for entry in netlist.loads_through_buffers(net, {"SI"})
                     if entry[0] != "PIN" or entry[1].startswith("scan_out")]
            if found == [("PIN", f"scan_out[{index}]")]:
                break
            if len(found) != 1 or found[0][0] == "PIN" or found[0][0] in chained:
                raise Fault(f"chain {index} breaks after {len(chain)} flops at {found[:3]}")
            flop = found[0][0]
            chain.append(flop)
            chained.add(flop)
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                raise Fault(f"chain {index} ends at {flop} without a scan output")
        clocks = {netlist.clock_root(flop) for flop in chain}
        need(len(clocks) == 1, f"chain {index} mixes clocks {sorted(clocks)}")
        clock = clocks.pop() if clocks else None
        lengths[clock].append(len(chain))
        for end in (chain[0], chain[-1]):
            need(not fnmatch.fnmatchcase(end, sync), f"chain {index} starts or ends on synchronizer flop {end}")
    for clock, count in targets["chains"].items():
        need(len(lengths[clock]) == count, f"{len(lengths[clock])} chains on {clock}, target {count}")
        if lengths[clock]:
            need(max(lengths[clock]) - min(lengths[clock]) <= 1, f"{clock} chains unbalanced: {lengths[clock]}")
    need(chained == flops, f"{len(flops - chained)} scan flops outside every chain")
    enables = netlist.loads_through_buffers(netlist.port_net["scan_en"], {"SE"})
    reached = {component for component, pin in enables if pin == "SE"}
    need(flops <= reached, f"{len(flops - reached)} scan flops without scan_en")
    port_fanout = len(design["nets"][netlist.port_net["scan_en"]]) - 1
    need(port_fanout <= targets["scan_enable_fanout"],
         f"scan_en drives {port_fanout} pins, not a buffer tree (at most {targets['scan_enable_fanout']})")

    for fault in faults:
        print(f"FAIL {fault}")
    summary = (f"{args.level}: die {die_size[0]:.1f} x {die_size[1]:.1f} um, utilization {utilization:.1f}%, "
               f"{len(blocks)} macros, {len(design['pins'])} pins, "
               + ", ".join(f"{clock} chains {sorted(value)}" for clock, value in sorted(lengths.items())))
    print(summary)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        status = check(args)
    except (Fault, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        status = 2
    print("floorplan check " + ("passed" if status == 0 else "FAILED"))
    sys.exit(status)


if __name__ == "__main__":
    main()
