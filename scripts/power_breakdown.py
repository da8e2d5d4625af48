#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict


class BreakdownError(Exception):
    pass


LEVELS = ("sgc_lane", "sgc_codec", "sgc_top")

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

PARTS = ("clock_pins", "clock_tree", "data", "memory_clock", "memory_other", "memory_adder")

PART_TITLES = {
    "clock_pins": "register clock pins",
    "clock_tree": "clock tree and gates",
    "data": "data logic",
    "memory_clock": "memory clock pins",
    "memory_other": "memory access and leakage",
    "memory_adder": "memory adder (specification)",
}

# instance prefixes of each unit, read from the RTL hierarchy and the flow's cell names
UNITS = {
    "sgc_lane": [
        ("input stage", [r"u_input\."]),
        ("issue", [r"u_issue\."]),
        ("accumulate pipeline", [r"u_accum\.", r"g_acc\["]),
        ("requantizer", [r"u_requant\."]),
        ("residual path", [r"u_residual\.", r"u_res_ram\d"]),
        ("output", [r"u_output\."]),
        ("ring node", [r"u_regs\."]),
    ],
    "sgc_codec": [
        ("ingress", [r"u_ingress\."]),
        ("parser", [r"u_parser\.", r"u_aligner\."]),
        ("delta prefix-sum", [r"u_delta\."]),
        ("scatter", [r"u_scatter\.", r"u_decout\."]),
        ("skid buffer", [r"u_skid\."]),
        ("encoder", [r"u_encoder\."]),
        ("packer", [r"u_packer\."]),
        ("ring node", [r"u_regs\."]),
    ],
    "sgc_top": [
        ("ingress", [r"u_hub\.u_ingress\.", r"u_hub\.u_admit\."]),
        ("dispatch", [r"u_hub\.g_dispatch\["]),
        ("collect", [r"u_hub\.u_collect\."]),
        ("hub", [r"u_hub\.u_regs\.", r"u_hub\.u_core_reset\.", r"u_hub\.u_ring_reset\.", r"u_hub\._"]),
        ("tracker", [r"u_hub\.u_tracker\."]),
        ("egress", [r"u_hub\.u_egress\."]),
        ("channel pipeline flops", []),
        ("clock trunks", [r"(ring_)?clk_(root|relay|branch)\d"]),
    ],
}

# ports that a unit drives or reads alone
PORT_UNITS = {
    "sgc_lane": [("li_ready", "input stage"), ("lo_", "output"), ("ring_out", "ring node")],
    "sgc_codec": [("in_ready", "ingress"), ("out_", "skid buffer"), ("enc_credit", "skid buffer"),
                  ("dec_", "scatter"), ("ring_out", "ring node")],
    "sgc_top": [("in_", "ingress"), ("out_", "egress"), ("ring_", "hub")],
}

OTHER = "other"
PARTITIONS = {"sgc_lane": "lane", "sgc_codec": "codec"}


def fail(message):
    raise BreakdownError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty

class Pin:
    def __init__(self):
        self.direction = None
        self.capacitance = 0.0
        self.clock = False
        self.powers = []


class Cell:
    def __init__(self, name, cap_unit):
        self.name = name
        self.cap_unit = cap_unit
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.clock]


def strip_quotes(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


CELL_START = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
TOKEN = re.compile(r"([^{};]*)([{};])")


# a simple attribute whose line lacks its semicolon (the kit's DC clock gates have one) ends at the line's end
BARE_ATTRIBUTE = re.compile(r"^(\s*[A-Za-z_]\w*\s*:\s*[^;{}\n]*[^;{}\s\\])[ \t]*$", re.M)


def parse_cell(name, text, cap_unit):
    text = BARE_ATTRIBUTE.sub(r"\1;", text)
    cell = Cell(name, cap_unit)
    stack = []
    pin = None
    power = None
    table = None
    for match in TOKEN.finditer(text):
        head = match.group(1).strip()
        mark = match.group(2)
        if mark == "{":
            kind = head.split("(", 1)[0].strip()
            argument = strip_quotes(head[head.find("(") + 1:head.rfind(")")]) if "(" in head else ""
            stack.append(kind)
            if len(stack) == 1:
                if kind != "cell":
                    fail(f"liberty cell {name}: unexpected group {kind}")
            elif kind in ("pin", "bus") and len(stack) <= 3:
                if kind == "pin" and len(stack) == 3 and stack[1] == "bus":
                    continue
                pin = cell.pins.setdefault(argument, Pin())
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 2:
                cell.sequential = True
            elif kind == "internal_power" and pin is not None:
                power = {"when": None, "pg": None, "rise": None, "fall": None}
                pin.powers.append(power)
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = {"index": None, "values": None}
                power[kind.split("_")[0]] = table
            continue

        # a group's last statement may lack its semicolon
        if head:
            if ":" in head and not head.startswith(("index", "values")):
                key, value = head.split(":", 1)
                key = key.strip()
                if "\n" in value and re.search(r"\n\s*[A-Za-z_]\w*\s*:", value):
                    fail(f"liberty cell {name}: unparsed statement '{head[:60]}'")
                value = strip_quotes(value)
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key == "is_macro_cell" and value == "true":
                    cell.macro = True
                elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        pin.direction = value
                    elif key == "capacitance":
                        pin.capacitance = float(value)
                    elif key == "clock":
                        pin.clock = value == "true"
                elif power is not None and stack and stack[-1] == "internal_power":
                    if key == "when":
                        power["when"] = value
                    elif key == "related_pg_pin":
                        power["pg"] = value
            elif table is not None and head.startswith("index_1"):
                table["index"] = numbers(head[len("index_1"):])
            elif table is not None and head.startswith("values"):
                table["values"] = numbers(head[len("values"):])

        if mark == "}":
            if not stack:
                break
            kind = stack.pop()
            if kind in ("pin", "bus") and (not stack or stack[-1] == "cell"):
                pin = None
            elif kind == "internal_power":
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            if not stack:
                break
    return cell


def read_liberty(path, wanted, cells):
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        fail(f"{path}: no capacitive_load_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(unit.group(2).lower())
    if scale is None:
        fail(f"{path}: unknown capacitive unit {unit.group(2)}")
    starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
    for number, (start, name) in enumerate(starts):
        if name not in wanted or name in cells:
            continue
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cells[name] = parse_cell(name, text[start:end], float(unit.group(1)) * scale)


def power_libraries(power_tcl):
    with open_text(power_tcl) as handle:
        text = handle.read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"{power_tcl}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# netlist

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = []


def split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"netlist: unparsed concatenation {expression[:80]}")
        names = []
        for part in split_top(expression[1:-1]):
            names.extend(net_names(part))
        return names
    if not expression or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return []
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
        return [name + rest] if rest else [name]
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\d+\])?", expression):
        fail(f"netlist: unparsed net {expression[:80]}")
    return [expression.replace(" ", "")]


CONNECTION = re.compile(r"\.\s*(\w+)\s*\(")


def parse_connections(text, name):
    pins = []
    index = 0
    while True:
        match = CONNECTION.search(text, index)
        if not match:
            break
        depth = 1
        position = match.end()
        while depth and position < len(text):
            char = text[position]
            if char == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        if depth:
            fail(f"netlist: unbalanced connection on {name}")
        pins.append((match.group(1), net_names(text[match.end():position - 1])))
        index = position
    return pins


def read_netlist(path, top):
    with open_text(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);", text, flags=re.S)
    if not module:
        fail(f"{path}: no module {top}")
    body_end = text.find("endmodule", module.end())
    if body_end < 0:
        fail(f"{path}: module {top} has no endmodule")
    ports = {}
    instances = {}
    aliases = []
    body = text[module.end():body_end]
    for piece in re.split(r";(?=\s)", body):
        piece = piece.strip()
        if not piece:
            continue
        head = piece.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            for name in re.sub(r"\[\d+:\d+\]", " ", piece.split(None, 1)[1]).replace(",", " ").split():
                ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, _, right = piece[len("assign"):].partition("=")
            aliases.append((net_names(left), net_names(right)))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", piece, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement {piece[:100]}")
        name = match.group(2).lstrip("\\")
        instance = Instance(name, match.group(1))
        instance.pins = parse_connections(match.group(3), name)
        instances[name] = instance
    return ports, instances, aliases


def read_def_locations(path, names):
    locations = {}
    with open_text(path) as handle:
        text = handle.read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, flags=re.S)
    if not unit or not section:
        fail(f"{path}: no units or components")
    scale = float(unit.group(1))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), flags=re.S):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name not in names:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not place:
            fail(f"{path}: {name} is not placed")
        locations[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    return locations


def lef_size(path, macro):
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S)
    if not match:
        fail(f"{path}: no size of {macro}")
    return float(match.group(1)), float(match.group(2))


# activity and power

def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applier = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # the table ends in the loop that hands it to the power engine
            if line.startswith("foreach {objects setter}"):
                applier = True
            if applier:
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity or not applier:
        fail(f"{path}: no activity, or no loop that applies it")
    return activity


def read_instances(path):
    power = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line {line.strip()[:100]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()[:100]}")
            if any(math.isnan(value) for value in values):
                fail(f"{path}:{number}: not a number")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_figures(path):
    with open_text(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: missing figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}, report


def interpolate(index, values, x):
    if not values:
        fail("empty power table")
    if not index or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail("power table of another shape than its index")
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (x - index[low]) / span


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!()*&|+^'01])")


def when_probability(expression, duties):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression
    python = re.sub(r"([A-Za-z_]\w*)'", r"(not \1)", python)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    if re.search(r"[^\w\s()!=]", python):
        fail(f"unparsed when condition {expression}")
    code = compile(python, "when", "eval")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            duty = duties.get(name, 0.5)
            weight *= duty if value else 1.0 - duty
        if weight and eval(code, {"__builtins__": {}}, dict(zip(names, values))):
            total += weight
    return total


def pin_energy(cell, pin_name, duties, slew):
    # energy per transition of the pin: the mean of its rise and fall tables, each group weighted by the
    # probability of its condition from the pins' duties, taken as independent
    pin = cell.pins[pin_name]
    energy = 0.0
    for power in pin.powers:
        weight = when_probability(power["when"], duties) if power["when"] else 1.0
        edges = []
        for edge in ("rise", "fall"):
            table = power[edge]
            edges.append(interpolate(table["index"], table["values"], slew) if table and table["values"] else 0.0)
        energy += weight * (edges[0] + edges[1]) / 2.0
    return energy * cell.cap_unit


# the sign-off run of a level, under its own name or the one that --run gives, with the grade's suffix
def run_name(args, name):
    return args.runs.get(name, name) + args.suffix


# the breakdown of one level

class Level:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        run = os.path.join(args.build, "signoff", run_name(args, name))
        self.figures, self.report = read_figures(os.path.join(run, "report.json"))
        self.power = read_instances(os.path.join(run, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.ports, self.instances, aliases = read_netlist(os.path.join(run, "layout", "final.v"), name)
        libraries = power_libraries(os.path.join(run, "power", "power.tcl"))
        for library in libraries:
            need_file(library)
        wanted = {instance.cell for instance in self.instances.values()}
        self.cells = {}
        for library in libraries:
            read_liberty(library, wanted, self.cells)
        with open(need_file(os.path.join(args.root, "signoff", f"{name}.limits.toml")), "rb") as handle:
            self.adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        self.rules = [(unit, re.compile("|".join(patterns))) for unit, patterns in UNITS[name] if patterns]
        self.connect(aliases)

    def connect(self, aliases):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        missing = set()
        for instance in self.instances.values():
            if instance.name not in self.power:
                if instance.cell in self.cells:
                    missing.add(instance.name)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                fail(f"{self.name}: no Liberty cell {instance.cell} for {instance.name}")
            for pin, nets in instance.pins:
                direction = cell.pins[pin].direction if pin in cell.pins else None
                if direction is None:
                    fail(f"{self.name}: pin {instance.cell}/{pin} of {instance.name} not in Liberty")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append((instance.name, pin))
                    else:
                        self.loads[net].append((instance.name, pin))
        if missing:
            fail(f"{self.name}: {len(missing)} instances of the netlist have no power, such as {sorted(missing)[0]}")
        for left, right in aliases:
            for target, source in zip(left, right):
                self.loads[source].append(("port", target))
        # fillers, taps and row ends are in the layout only, and draw nothing
        extra = [name for name, values in self.power.items() if name not in self.instances and values[4] != 0.0]
        if extra:
            fail(f"{self.name}: {len(extra)} instances with power are not in the netlist, such as {extra[0]}")

    def cell_of(self, name):
        return self.cells[self.instances[name].cell]

    def net_of(self, name, pin):
        for pin_name, nets in self.instances[name].pins:
            if pin_name == pin:
                return nets[0] if nets else None
        return None

    def unit_by_name(self, name):
        for unit, pattern in self.rules:
            if pattern.match(name):
                return unit
        return None

    def duties(self, name):
        cell = self.cell_of(name)
        return {pin: self.activity.get(f"{name}.{pin}", (0.0, 0.5))[1] for pin in cell.pins}

    def clock_energy(self, name, pin):
        return pin_energy(self.cell_of(name), pin, self.duties(name), self.args.clock_slew_ps * self.slew_unit(name))

    def slew_unit(self, name):
        # the standard cells' tables are in ps, the memories' in ns
        return 1e-3 if self.cell_of(name).cap_unit >= 1e-12 else 1.0

    def classify(self):
        self.registers = set()
        self.memories = set()
        self.partitions = set()
        for name, instance in self.instances.items():
            cell = self.cells.get(instance.cell)
            if cell is None or name not in self.power:
                continue
            if instance.cell in PARTITIONS:
                self.partitions.add(name)
            elif cell.sequential and not cell.clock_gate:
                self.registers.add(name)
            elif instance.cell in self.adders or (cell.clock_pins() and not cell.clock_gate):
                self.memories.add(name)

    def trace_clock(self):
        self.sinks = {}
        self.tree = defaultdict(lambda: defaultdict(float))
        self.stops = defaultdict(int)
        for name in sorted(self.registers | self.memories | self.partitions):
            cell = self.cell_of(name)
            for pin in cell.clock_pins():
                net = self.net_of(name, pin)
                if net is None:
                    continue
                weight = cell.pins[pin].capacitance * cell.cap_unit * 1e15
                self.sinks[(name, pin)] = weight
                unit = self.sink_unit(name) or OTHER
                seen = set()
                while net is not None:
                    driver = self.drivers.get(net)
                    if not driver:
                        break
                    driver_name = driver[0][0]
                    if driver_name in seen:
                        fail(f"{self.name}: clock loop at {driver_name}")
                    seen.add(driver_name)
                    driver_cell = self.cell_of(driver_name)
                    if driver_cell.clock_gate:
                        through = driver_cell.clock_pins()
                    elif not driver_cell.sequential and len(driver_cell.inputs()) == 1 and len(driver_cell.outputs()) == 1:
                        through = driver_cell.inputs()
                    else:
                        self.stops[driver_cell.name] += 1
                        break
                    self.tree[driver_name][unit] += weight
                    net = self.net_of(driver_name, through[0])

    def sink_unit(self, name):
        if name in self.partitions:
            return "clock trunks"
        return self.home_unit(name)

    def home_unit(self, name):
        if name in self.channel_registers:
            return "channel pipeline flops"
        return self.unit_by_name(name)

    def find_channel_registers(self):
        self.channel_registers = set()
        if self.name != "sgc_top":
            return
        run = os.path.join(self.args.build, "signoff", run_name(self.args, self.name))
        named = {name for name, instance in self.instances.items()
                 if instance.cell in PARTITIONS or name in self.registers}
        locations = read_def_locations(os.path.join(run, "layout", "final.def"), named)
        lane = next(name for name in self.partitions if self.instances[name].cell == "sgc_lane")
        codec = next(name for name in self.partitions if self.instances[name].cell == "sgc_codec")
        lane_size = lef_size(os.path.join(self.args.views["sgc_lane"], "sgc_lane.lef"), "sgc_lane")
        codec_size = lef_size(os.path.join(self.args.views["sgc_codec"], "sgc_codec.lef"), "sgc_codec")
        codec_x, codec_y, _ = locations[codec]
        west_lane = min((locations[name][0], name) for name in self.partitions
                        if self.instances[name].cell == "sgc_lane")[1]
        channel = codec_x - (locations[west_lane][0] + lane_size[0])
        if channel <= 0:
            fail(f"{self.name}: no channel between {west_lane} and {codec} ({lane})")
        # the hub is the middle column above the codec and the channel over it
        self.hub = (codec_x, codec_y + codec_size[1] + channel, codec_x + codec_size[0])
        for name in self.registers:
            if name not in locations:
                fail(f"{self.name}: register {name} not in the DEF")
            x, y, _ = locations[name]
            if self.unit_by_name(name) and not (self.hub[0] <= x <= self.hub[2] and y >= self.hub[1]):
                self.channel_registers.add(name)

    def data_unit(self, name, seen):
        # a cell outside the units' hierarchy takes the units of the pins it drives, else of the cells that drive it
        if name in self.memo:
            return self.memo[name]
        unit = self.home_unit(name)
        if unit:
            return {unit: 1.0}
        if name in self.tree:
            return self.normalised(self.tree[name])
        if name in seen:
            return None
        seen.add(name)
        share = self.spread(name, seen, downstream=True) or self.spread(name, seen, downstream=False)
        seen.discard(name)
        if share is None:
            share = {OTHER: 1.0}
        self.memo[name] = share
        return share

    def spread(self, name, seen, downstream):
        cell = self.cell_of(name)
        total = defaultdict(float)
        count = 0
        for pin, nets in self.instances[name].pins:
            direction = cell.pins[pin].direction
            if (direction == "output") != downstream:
                continue
            for net in nets:
                ends = self.loads.get(net, []) if downstream else self.drivers.get(net, [])
                for other, other_pin in ends:
                    share = None
                    if other == "port":
                        share = self.port_unit(other_pin)
                    elif other in self.partitions or other == name:
                        continue
                    else:
                        share = self.data_unit(other, seen)
                    if share:
                        count += 1
                        for unit, value in share.items():
                            total[unit] += value
                if not ends and not downstream and re.sub(r"\[\d+\]$", "", net) in self.ports:
                    share = self.port_unit(net)
                    if share:
                        count += 1
                        for unit, value in share.items():
                            total[unit] += value
                if downstream and re.sub(r"\[\d+\]$", "", net) in self.ports:
                    share = self.port_unit(net)
                    if share:
                        count += 1
                        for unit, value in share.items():
                            total[unit] += value
        if not count:
            return None
        return {unit: value / count for unit, value in total.items()}

    def port_unit(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        for prefix, unit in PORT_UNITS[self.name]:
            if base.startswith(prefix):
                return {unit: 1.0}
        return None

    @staticmethod
    def normalised(weights):
        total = sum(weights.values())
        return {unit: value / total for unit, value in weights.items()}

    def breakdown(self, partition_power):
        self.classify()
        self.find_channel_registers()
        self.trace_clock()
        self.memo = {}
        units = [unit for unit, _ in UNITS[self.name]] + [OTHER]
        rows = {unit: dict.fromkeys(PARTS, 0.0) for unit in units}
        counts = defaultdict(int)
        self.other_names = defaultdict(float)
        clock_pin_total = 0.0
        for name, (cell_name, internal, switching, leakage, total) in self.power.items():
            total_mw = total * 1e3
            if name in self.partitions or name not in self.instances:
                continue
            if name in self.tree:
                # buffers built as the top's trunks are the trunks' own, whatever they feed
                if self.unit_by_name(name) == "clock trunks":
                    rows["clock trunks"]["clock_tree"] += total_mw
                    continue
                for unit, share in self.normalised(self.tree[name]).items():
                    rows[unit or OTHER]["clock_tree"] += total_mw * share
                continue
            if name in self.memories:
                unit = self.home_unit(name) or OTHER
                clock = sum(self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0] * self.clock_energy(name, pin)
                            for pin in self.cell_of(name).clock_pins()) * 1e3
                rows[unit]["memory_clock"] += clock
                rows[unit]["memory_other"] += total_mw - clock
                adder = self.adders.get(cell_name)
                if adder is None:
                    fail(f"{self.name}: memory {name} ({cell_name}) has no adder in the limits")
                rows[unit]["memory_adder"] += float(adder)
                continue
            if name in self.registers:
                unit = self.home_unit(name) or OTHER
                counts[unit] += 1
                clock = 0.0
                for pin in self.cell_of(name).clock_pins():
                    density = self.activity.get(f"{name}.{pin}")
                    if density is None:
                        fail(f"{self.name}: no activity on {name}.{pin}")
                    clock += density[0] * self.clock_energy(name, pin) * 1e3
                clock_pin_total += clock
                rows[unit]["clock_pins"] += clock
                rows[unit]["data"] += total_mw - clock
                if unit == OTHER:
                    self.other_names[re.sub(r"\d+", "N", name)] += total_mw
                continue
            if total_mw == 0.0:
                continue
            share = self.data_unit(name, set())
            for unit, value in share.items():
                rows[unit]["data"] += total_mw * value
                if unit == OTHER:
                    self.other_names[re.sub(r"\d+", "N", name.split(".")[0])] += total_mw * value
        self.rows = rows
        self.counts = counts
        self.partition_rows = {}
        for name in sorted(self.partitions):
            cell = self.instances[name].cell
            if cell not in partition_power:
                fail(f"{self.name}: no run of partition {cell}")
            self.partition_rows[name] = partition_power[cell]
        return rows

    def total(self):
        own = sum(sum(row.values()) for row in self.rows.values())
        return own + sum(self.partition_rows.values())

    def check(self):
        total = self.total()
        figure = self.figures["power_mw"]
        if abs(total - figure) > 0.005 * figure:
            fail(f"{self.name}: units add up to {total:.3f} mW, sign-off's total is {figure:.3f} mW")
        for unit, row in self.rows.items():
            if unit is None:
                fail(f"{self.name}: a sink without unit")


# output

def method_lines(args):
    return [
        f"sign-off runs {', '.join(run_name(args, name) for name in LEVELS)} of {os.path.abspath(args.build)}/signoff, "
        "per-instance power from power/instances.tsv",
        "register clock pins: the Liberty internal_power tables of each flop's clock pin, at the pin's toggle density "
        "in activity.tcl, each conditional table weighted by the probability of its condition from the pins' duties "
        f"(taken as independent), at a clock slew of {args.clock_slew_ps:g} ps; the rest of the flop is data logic",
        "clock tree and gates: buffers, inverters and clock gates on the path of every clock pin, shared among units "
        "by the capacitance of the clock pins below them; the top's trunk buffers are the trunks' own",
        "data logic outside a unit's hierarchy (repair, hold, port and scan buffers) takes the units of what it drives",
        "memories: Liberty power of each memory (clock pin by the same method) and the specification's adder",
    ]


def fmt(value):
    return f"{value:.3f}"


def level_rows(level):
    for unit, row in level.rows.items():
        yield unit, row, sum(row.values())


def write_level(level, out, args):
    path = os.path.join(out, f"{level.name}.tsv")
    total = level.figures["power_mw"]
    with open(path, "w") as handle:
        for line in method_lines(args):
            handle.write(f"# {line}\n")
        handle.write("section\tname\tregisters\t" + "\t".join(f"{part}_mw" for part in PARTS) + "\ttotal_mw\tshare_pct\n")
        for name in FIGURES:
            handle.write(f"figure\t{name}\t\t" + "\t" * len(PARTS) + f"{fmt(level.figures[name])}\t\n")
        adders = sum(row["memory_adder"] for row in level.rows.values())
        liberty = sum(row["memory_clock"] + row["memory_other"] for row in level.rows.values())
        handle.write(f"figure\tmacro_adder_mw\t\t" + "\t" * len(PARTS) + f"{fmt(adders)}\t\n")
        handle.write(f"figure\tmacro_liberty_mw\t\t" + "\t" * len(PARTS) + f"{fmt(liberty)}\t\n")
        for unit, row, unit_total in level_rows(level):
            handle.write(f"unit\t{unit}\t{level.counts.get(unit, 0)}\t" + "\t".join(fmt(row[part]) for part in PARTS)
                         + f"\t{fmt(unit_total)}\t{100 * unit_total / total:.1f}\n")
        for name, value in level.partition_rows.items():
            handle.write(f"partition\t{name}\t\t" + "\t" * len(PARTS) + f"{fmt(value)}\t{100 * value / total:.1f}\n")
        handle.write(f"sum\tunits\t\t" + "\t" * len(PARTS) + f"{fmt(level.total())}\t\n")
    text = os.path.join(out, f"{level.name}.txt")
    with open(text, "w") as handle:
        handle.write(text_level(level, args))
    return path, text


def text_level(level, args):
    lines = [f"{level.name}: power on the workload by sign-off ({level.report.get('name', level.name)})", ""]
    for line in method_lines(args):
        lines.append(f"  {line}")
    lines.append("")
    lines.append("  " + "  ".join(f"{name[:-3]}={level.figures[name]:.3f}" for name in FIGURES))
    adders = sum(row["memory_adder"] for row in level.rows.values())
    liberty = sum(row["memory_clock"] + row["memory_other"] for row in level.rows.values())
    lines.append(f"  macro = adders {adders:.3f} + Liberty {liberty:.3f}")
    lines.append("")
    header = f"  {'unit':<24}{'flops':>6}" + "".join(f"{title:>11}" for title in
                                                 ("clk pins", "clk tree", "data", "mem clk", "mem other", "mem adder",
                                                  "total", "share"))
    lines.append(header)
    for unit, row, unit_total in level_rows(level):
        lines.append(f"  {unit:<24}{level.counts.get(unit, 0):>6}" + "".join(f"{row[part]:>11.3f}" for part in PARTS)
                     + f"{unit_total:>11.3f}{100 * unit_total / level.figures['power_mw']:>10.1f}%")
    for name, value in level.partition_rows.items():
        lines.append(f"  {name:<30}" + " " * 66 + f"{value:>11.3f}{100 * value / level.figures['power_mw']:>10.1f}%")
    lines.append(f"  {'sum':<30}" + " " * 66 + f"{level.total():>11.3f}  (sign-off {level.figures['power_mw']:.3f})")
    if level.other_names:
        biggest = sorted(level.other_names.items(), key=lambda item: -item[1])[:6]
        lines.append("  other: " + ", ".join(f"{name} {value:.3f}" for name, value in biggest))
    if level.stops:
        lines.append("  clock paths that end on a cell other than a buffer or a gate: "
                     + ", ".join(f"{cell} x{count}" for cell, count in sorted(level.stops.items())))
    lines.append("")
    return "\n".join(lines)


MEMORY_NAMES = {
    ("sgc_lane", "accumulate pipeline"): "acc RAM",
    ("sgc_lane", "residual path"): "res RAM",
    ("sgc_codec", "skid buffer"): "skid register files",
    ("sgc_top", "tracker"): "tracker register file",
}


def write_block(levels, out, args):
    top = levels["sgc_top"]
    copies = defaultdict(int)
    for name in top.partitions:
        copies[top.instances[name].cell] += 1
    rows = []
    for level_name in LEVELS:
        level = levels[level_name]
        count = copies.get(level_name, 1) if level_name != "sgc_top" else 1
        for unit, row, _ in level_rows(level):
            rows.append((level_name, unit, count, row))
    total = top.figures["power_mw"]
    block_sum = sum(count * sum(row.values()) for _, _, count, row in rows)
    if abs(block_sum - total) > 0.005 * total:
        fail(f"block: units add up to {block_sum:.3f} mW, the top's sign-off total is {total:.3f} mW")
    consumers = []
    for level_name, unit, count, row in rows:
        short = PARTITIONS.get(level_name, "top")
        for part in PARTS:
            if part == "memory_adder" or count * row[part] <= 0.0:
                continue
            title = PART_TITLES[part]
            if part.startswith("memory"):
                title = f"{MEMORY_NAMES.get((level_name, unit), 'memory')} {title[len('memory '):]}"
            label = f"{short} {unit}: {title}" + (f" x{count}" if count > 1 else "")
            consumers.append((count * row[part], label, level_name, unit, part, count))
    consumers.sort(key=lambda item: -item[0])
    adders = sum(count * row["memory_adder"] for _, _, count, row in rows)
    path = os.path.join(out, "block.tsv")
    with open(path, "w") as handle:
        for line in method_lines(args):
            handle.write(f"# {line}\n")
        handle.write("# block: the top's own cells and tracker, each lane times its copies and the codec, "
                     "each at its own sign-off run\n")
        handle.write("section\tlevel\tname\tcopies\t" + "\t".join(f"{part}_mw" for part in PARTS)
                     + "\ttotal_mw\tshare_pct\n")
        for level_name, unit, count, row in rows:
            unit_total = count * sum(row.values())
            handle.write(f"unit\t{level_name}\t{unit}\t{count}\t" + "\t".join(fmt(count * row[part]) for part in PARTS)
                         + f"\t{fmt(unit_total)}\t{100 * unit_total / total:.1f}\n")
        for part in PARTS:
            value = sum(count * row[part] for _, _, count, row in rows)
            handle.write(f"part\tblock\t{part}\t\t" + "\t" * len(PARTS) + f"{fmt(value)}\t{100 * value / total:.1f}\n")
        handle.write(f"sum\tblock\tunits\t\t" + "\t" * len(PARTS) + f"{fmt(block_sum)}\t\n")
        handle.write(f"figure\tsgc_top\tpower_mw\t\t" + "\t" * len(PARTS) + f"{fmt(total)}\t\n")
        for rank, (value, label, level_name, unit, part, count) in enumerate(consumers[:10], 1):
            handle.write(f"consumer\t{level_name}\t{label}\t{count}\t" + "\t" * len(PARTS)
                         + f"{fmt(value)}\t{100 * value / total:.1f}\n")
    lines = [f"block: {total:.3f} mW on the workload (sgc_top sign-off), units add up to {block_sum:.3f} mW", ""]
    for line in method_lines(args):
        lines.append(f"  {line}")
    lines.append("")
    lines.append(f"  {'part':<34}{'mW':>10}{'share':>9}")
    for part in PARTS:
        value = sum(count * row[part] for _, _, count, row in rows)
        lines.append(f"  {PART_TITLES[part]:<34}{value:>10.3f}{100 * value / total:>8.1f}%")
    lines.append("")
    lines.append(f"  {'level':<10}{'unit':<26}{'copies':>7}{'mW':>10}{'share':>9}")
    for level_name, unit, count, row in rows:
        unit_total = count * sum(row.values())
        lines.append(f"  {level_name:<10}{unit:<26}{count:>7}{unit_total:>10.3f}{100 * unit_total / total:>8.1f}%")
    lines.append("")
    lines.append(f"  ten largest consumers (the memory adders, {adders:.3f} mW, are fixed by the specification and left out)")
    for rank, (value, label, *_rest) in enumerate(consumers[:10], 1):
        lines.append(f"  {rank:>3}  {label:<60}{value:>9.3f}{100 * value / total:>8.1f}%")
    lines.append("")
    text = os.path.join(out, "block.txt")
    with open(text, "w") as handle:
        handle.write("\n".join(lines))
    return path, text


def main():
    parser = argparse.ArgumentParser(description="power of each level and of the block by unit, from sign-off's runs")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None)
    parser.add_argument("--suffix", default="", help="of each level's sign-off run, as the grade's configurations name it")
    parser.add_argument("--root", default=".")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="read the level from the sign-off run NAME of the build, in place of its own name")
    parser.add_argument("--views", action="append", default=[], metavar="LEVEL=FOLDER", dest="view_folders",
                        help="the partition's views that the top reads, such as sgc_codec=build/sgc_codec/views")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0)
    args = parser.parse_args()
    args.runs = {}
    for entry in args.run:
        level, _, name = entry.partition("=")
        if level not in LEVELS or not name:
            fail(f"--run {entry}: give LEVEL=NAME with a level of {', '.join(LEVELS)}")
        args.runs[level] = name
    args.views = {level: os.path.join(args.build, level, "views") for level in PARTITIONS}
    for entry in args.view_folders:
        level, _, folder = entry.partition("=")
        if level not in PARTITIONS or not folder:
            fail(f"--views {entry}: give LEVEL=FOLDER with a partition of {', '.join(PARTITIONS)}")
        args.views[level] = folder
    out = args.out or os.path.join(args.build, "power")
    try:
        levels = {}
        partition_power = {}
        for name in LEVELS:
            level = Level(name, args)
            level.breakdown(partition_power)
            level.check()
            levels[name] = level
            if name in PARTITIONS:
                partition_power[name] = level.figures["power_mw"]
        os.makedirs(out, exist_ok=True)
        for name in LEVELS:
            for path in write_level(levels[name], out, args):
                print(f"wrote {path}")
        for path in write_block(levels, out, args):
            print(f"wrote {path}")
    except BreakdownError as error:
        print(f"power breakdown failed: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
