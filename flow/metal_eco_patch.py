import argparse
import gzip
import hashlib
import json
import math
import pathlib
import re

SEGMENT = 512
# the random segments, then one of the same size for the vectors that a solver gives
DIRECTED = SEGMENT
WIDTH = 8 * SEGMENT + DIRECTED
MASK = (1 << WIDTH) - 1
SEGMENT_MASK = (1 << SEGMENT) - 1


def random_word(key):
    """Random values of one cut point. Plain random words rarely set all bits of a wide comparison, so the word is made
    of segments in which a bit is 1 with odds of 1/2, 1/2, 3/4, 1/4, 15/16, 1/16, 255/256 and 1/256."""
    stream = hashlib.shake_256(key.encode()).digest(8 * SEGMENT)
    parts = [int.from_bytes(stream[index * SEGMENT // 8:(index + 1) * SEGMENT // 8], "little") for index in range(8)]
    low_two = parts[0] & parts[1]
    low_four = low_two & parts[2] & parts[3]
    low_eight = low_four & parts[4] & parts[5] & parts[6] & parts[7]
    high_two = parts[0] | parts[1]
    high_four = high_two | parts[2] | parts[3]
    high_eight = high_four | parts[4] | parts[5] | parts[6] | parts[7]
    segments = [parts[0], parts[1], high_two, low_two, high_four, low_four, high_eight, low_eight]
    word = 0
    for index, segment in enumerate(segments):
        word |= (segment & SEGMENT_MASK) << (index * SEGMENT)
    extra = int.from_bytes(hashlib.shake_256(("directed:" + key).encode()).digest(DIRECTED // 8), "little")
    return word | extra << (8 * SEGMENT)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.clock_gate = False
        self.area = 0.0

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN_LINE = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
STATE_LINE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*,\s*\"?([A-Za-z0-9_]+)\"?\s*\)")


def read_liberty(paths):
    """The cells' pins, directions and functions, the state of each flop and latch, and which cells gate clocks."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        with open_text(path) as source:
            for line in source:
                match = CELL_LINE.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                match = PIN_LINE.match(line)
                if match:
                    pin = match.group(2)
                    group = "pin"
                    continue
                match = STATE_LINE.match(line)
                if match:
                    cell.state = (match.group(2), match.group(3))
                    cell.latch = match.group(1) == "latch"
                    group = "state"
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "area" and group is None:
                    cell.area = float(value)
                elif group == "pin" and key == "direction" and pin not in cell.directions:
                    cell.directions[pin] = value
                elif group == "pin" and key == "function" and pin not in cell.functions:
                    cell.functions[pin] = value
                elif group == "state" and key in ("next_state", "data_in"):
                    cell.next_state = value
    return cells


TERM = re.compile(r"\s*(!|\(|\)|\*|&|\+|\||\^|'|[A-Za-z_][A-Za-z0-9_]*|1|0)")


def liberty_expression(text):
    """A Liberty function as a Python expression over a dictionary v of pin words."""
    out = []
    position = 0
    previous = None
    text = text.strip()
    while position < len(text):
        match = TERM.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        token = match.group(1)
        position = match.end()
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        # juxtaposition is AND
        if operand_start and previous is not None and (previous == ")" or re.match(r"[A-Za-z_01]", previous) or previous == "'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*" or token == "&":
            out.append("&")
        elif token == "+" or token == "|":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            # postfix not applies to the last operand
            depth = 0
            index = len(out) - 1
            while index >= 0:
                if out[index] == ")":
                    depth += 1
                elif out[index] == "(":
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            out.insert(index, "~")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append(f"v[{token!r}]")
        previous = token
    return "(" + " ".join(out) + ") & MASK"


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.read(pathlib.Path(path).read_text(), top)

    def read(self, text, top):
        words = tokens(text)
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module" and words[position + 1] == top:
                found = True
                break
            position += 1
        if not found:
            raise SystemExit(f"{self.path}: no module {top}")
        while words[position] != ";":
            position += 1
        position += 1
        while position < len(words):
            word = words[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    msb, lsb = int(words[position + 1]), int(words[position + 3])
                    width = (msb, lsb)
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position].lstrip("\\")
                        if width:
                            self.widths[name] = width
                        if word != "wire":
                            self.ports[name] = word
                    position += 1
                position += 1
                continue
            if word == "assign":
                position += 1
                left, position = self.reference(words, position)
                position += 1
                right, position = self.reference(words, position)
                self.assigns.extend(zip(left, right))
                position += 1
                continue
            cell = word
            name = words[position + 1].lstrip("\\")
            position += 2
            if words[position] != "(":
                raise SystemExit(f"{self.path}: cannot read the statement at {cell} {name}")
            position += 1
            instance = Instance(name, cell)
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1].lstrip("\\")
                position += 3
                if words[position] == ")":
                    bits = []
                else:
                    bits, position = self.reference(words, position)
                instance.pins[pin] = bits
                position += 1
            self.instances[name] = instance
            position += 2
        raise SystemExit(f"{self.path}: no endmodule")

    def reference(self, words, position):
        """The bits of one expression, most significant first."""
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                if words[position] != ",":
                    part, position = self.reference(words, position)
                    bits.extend(part)
                else:
                    position += 1
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = word.lstrip("\\")
        position += 1
        if position < len(words) and words[position] == "[" and not word.startswith("\\"):
            msb = int(words[position + 1])
            if words[position + 2] == ":":
                lsb = int(words[position + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
            return [f"{name}[{msb}]"], position + 3
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(name)
        return bits


class Design:
    """A netlist read against the cells, with a word of random values on every net."""

    def __init__(self, netlist, cells, skip=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.words = {}
        self.pin_nets = {}
        self.skip = set(skip)
        self.vectors = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_nets[(instance.name, key)] = net
                    direction = cell.directions.get(pin) if cell else None
                    if direction == "output":
                        self.driver[net] = (instance.name, key)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance.name, key))
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))

    def cut_word(self, key):
        word = random_word(key)
        for bit, value in self.vectors.get(key, ()):
            position = 8 * SEGMENT + bit
            word = word | 1 << position if value else word & ~(1 << position)
        return word

    def register_state(self, instance, cell):
        """The register's output words, from one random word for the bit that it holds."""
        held = self.cut_word("register:" + instance.name)
        # the bit is the one that the data pin gave, with the scan enable low
        values = {pin: 0 for pin in cell.inputs}
        values["D"] = held
        state = eval(liberty_expression(cell.next_state), {"MASK": MASK}, {"v": values}) if cell.next_state else held
        inside = {cell.state[0]: state, cell.state[1]: ~state & MASK}
        return inside

    def simulate(self):
        instances = self.netlist.instances
        for bit in self.netlist.port_bits("input"):
            self.words[bit] = self.cut_word("port:" + bit)
        self.words["1'b0"] = 0
        self.words["1'b1"] = MASK
        compiled = {}
        pending = []
        for instance in instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None and not any(instance.pins.values()):
                # taps and other cells without signal pins
                continue
            if cell is None:
                raise SystemExit(f"{self.netlist.path}: no Liberty cell {instance.cell} for {instance.name}")
            outputs = [(pin, self.pin_nets.get((instance.name, pin))) for pin in cell.outputs]
            if cell.sequential:
                inside = self.register_state(instance, cell) if cell.state else {}
                for pin, net in outputs:
                    if net is None:
                        continue
                    if cell.clock_gate or pin not in cell.functions:
                        self.words[net] = self.cut_word("clock:" + instance.name + "/" + pin)
                    else:
                        self.words[net] = eval(liberty_expression(cell.functions[pin]), {"MASK": MASK}, {"v": inside})
                continue
            if not cell.functions:
                # a macro: each output bit stands for itself
                for pin, bits in instance.pins.items():
                    if cell.directions.get(pin) == "output":
                        for index, net in enumerate(bits):
                            self.words[net] = self.cut_word(f"macro:{instance.name}/{pin}[{len(bits) - 1 - index}]")
                continue
            pending.append(instance)
            for pin, text in cell.functions.items():
                if text not in compiled:
                    compiled[text] = compile(liberty_expression(text), text, "eval")

        # combinational cells in order of their inputs
        order = []
        state = {}
        drivers = {}
        for instance in pending:
            for pin in self.cells[instance.cell].outputs:
                net = self.pin_nets.get((instance.name, pin))
                if net is not None:
                    drivers[net] = instance
        for start in pending:
            if start.name in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance.name] = 2
                    order.append(instance)
                    continue
                if state.get(instance.name):
                    continue
                state[instance.name] = 1
                stack.append((instance, True))
                for pin in self.cells[instance.cell].inputs:
                    net = self.pin_nets.get((instance.name, pin))
                    source = drivers.get(net)
                    if source is not None and not state.get(source.name):
                        stack.append((source, False))
        for instance in order:
            cell = self.cells[instance.cell]
            values = {}
            for pin in cell.inputs:
                net = self.pin_nets.get((instance.name, pin))
                values[pin] = self.value(net)
            for pin, text in cell.functions.items():
                net = self.pin_nets.get((instance.name, pin))
                if net is not None:
                    self.words[net] = eval(compiled[text], {"MASK": MASK}, {"v": values})
        for left, right in self.netlist.assigns:
            self.words[left] = self.value(right)
        self.order = {instance.name: index for index, instance in enumerate(order)}
        self.compiled = compiled

    def fanout(self, nets, limit=None):
        """The combinational cells and nets that the nets reach, up to registers, macros and ports."""
        reached = set()
        cells_reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            if limit and len(reached) > limit:
                return None, None
            for owner, pin in self.loads.get(net, []):
                if owner == "=":
                    stack.append(pin)
                    continue
                if owner not in self.order or owner in cells_reached:
                    continue
                cells_reached.add(owner)
                cell = self.cells[self.netlist.instances[owner].cell]
                for output in cell.outputs:
                    out = self.pin_nets.get((owner, output))
                    if out is not None:
                        stack.append(out)
        return reached, cells_reached

    def evaluate(self, overrides, base=None):
        """Words of the nets that overridden nets change, over the words of base (the design's own by default)."""
        base = self.words if base is None else base
        overlay = dict(overrides)

        def value(net):
            if net in overlay:
                return overlay[net]
            if net in base:
                return base[net]
            return self.value(net)

        _, reached = self.fanout(list(overrides))
        for name in sorted(reached, key=lambda item: self.order[item]):
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            values = {pin: value(self.pin_nets.get((name, pin))) for pin in cell.inputs}
            for pin, text in cell.functions.items():
                net = self.pin_nets.get((name, pin))
                if net is not None and net not in overrides:
                    overlay[net] = eval(self.compiled[text], {"MASK": MASK}, {"v": values})
        for left, right in self.netlist.assigns:
            if right in overlay and left not in overrides:
                overlay[left] = overlay[right]
        return overlay

    def value(self, net):
        if net is None:
            return 0
        if net in self.words:
            return self.words[net]
        driver = self.driver.get(net)
        if driver and driver[0] == "=":
            return self.value(driver[1])
        # a net that nobody drives reads 0
        return 0

    def endpoints(self):
        """Every point whose next value the design defines: register and clock gate data pins, macro inputs, outputs."""
        points = {}
        for instance in self.netlist.instances.values():
            if instance.name in self.skip or instance.cell not in self.cells:
                continue
            cell = self.cells[instance.cell]
            if cell.sequential:
                for pin in cell.inputs:
                    if pin in ("D", "ENA"):
                        points[f"{instance.name}/{pin}"] = self.pin_nets.get((instance.name, pin))
            elif not cell.functions:
                for pin, bits in instance.pins.items():
                    if cell.directions.get(pin) == "input":
                        for index, net in enumerate(bits):
                            points[f"{instance.name}/{pin}[{len(bits) - 1 - index}]"] = net
        for bit in self.netlist.port_bits("output"):
            points["port:" + bit] = bit
        return points


# layout

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, flags=re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path, sizes):
    """Centre of every placed instance in um, and its cell."""
    places = {}
    masters = {}
    units = 1000.0
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name = unescape(match.group(1))
                    master = match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
                    masters[name] = master
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# changed logic

def is_spare(name, prefix):
    return name.startswith(prefix)


def compare(released, patched, ignored_ports):
    ours = released.endpoints()
    theirs = patched.endpoints()
    changed = []
    new = []
    for point, net in theirs.items():
        if point.startswith("port:") and any(re.fullmatch(pattern.replace("*", ".*"), point[5:]) for pattern in ignored_ports):
            continue
        if point not in ours:
            new.append(point)
        elif released.value(ours[point]) != patched.value(net):
            changed.append(point)
    gone = [point for point in ours if point not in theirs]
    return changed, new, gone


def buffer_cell(cell):
    return len(cell.inputs) == 1 and len(cell.functions) == 1 and list(cell.functions.values())[0].strip("() ") == cell.inputs[0]


def buffer_depth(design, net):
    """The buffers and inverters between a net and the cell or register that makes its value."""
    depth = 0
    while depth < 32:
        driver = design.driver.get(net)
        if not driver or driver[0] == "=":
            return depth
        cell = design.cells.get(design.netlist.instances[driver[0]].cell)
        if cell is None or cell.sequential or not cell.functions or len(cell.inputs) != 1:
            return depth
        net = design.pin_nets[(driver[0], cell.inputs[0])]
        depth += 1
    return depth


def rewire_point(design, instance, pin):
    """The input pin to reconnect for an endpoint: the endpoint itself, or the head of a chain of single-load buffers
    in front of it, which hold repair put there and which keep their delay."""
    net = design.pin_nets[(instance, pin)]
    while True:
        driver = design.driver.get(net)
        loads = design.loads.get(net, [])
        if not driver or driver[0] == "=" or len(loads) != 1:
            return instance, pin
        cell = design.cells[design.netlist.instances[driver[0]].cell]
        if not buffer_cell(cell):
            return instance, pin
        instance, pin = driver[0], cell.inputs[0]
        net = design.pin_nets[(instance, pin)]


# vectors from a solver

class Term:
    """A Boolean term of SMT-LIB text, built by the operators that a Liberty function's Python form uses."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        return "true" if value else "false"

    # constants fold, so that a scan flop with its enable low reads as a plain flop
    def __and__(self, other):
        other = Term.of(other)
        if "false" in (self.text, other):
            return Term("false")
        if self.text == "true" or self.text == other:
            return Term(other)
        return Term(self.text) if other == "true" else Term(f"(and {self.text} {other})")

    def __or__(self, other):
        other = Term.of(other)
        if "true" in (self.text, other):
            return Term("true")
        if self.text == "false" or self.text == other:
            return Term(other)
        return Term(self.text) if other == "false" else Term(f"(or {self.text} {other})")

    def __xor__(self, other):
        other = Term.of(other)
        if self.text == "false":
            return Term(other)
        if other == "false":
            return Term(self.text)
        if self.text == "true":
            return ~Term(other)
        if other == "true":
            return ~self
        return Term(f"(xor {self.text} {other})")

    def __invert__(self):
        if self.text in ("true", "false"):
            return Term("false" if self.text == "true" else "true")
        if self.text.startswith("(not ") and self.text.count("(") == 1:
            return Term(self.text[5:-1])
        return Term(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Encoder:
    """The functions of a design's nets as SMT-LIB definitions over its cut points, which the other design shares by
    name: ports, registers by instance, macro and clock gate outputs."""

    def __init__(self, design, keys, shapes, lines):
        self.design = design
        self.keys = keys
        self.names = {}
        # definitions by their text, shared by both designs, so that a cone of the same shape in each, buffers aside,
        # has one name and needs no solver
        self.shapes = shapes
        self.lines = lines

    def key(self, key):
        if key not in self.keys:
            self.keys[key] = f"c{len(self.keys)}"
        return self.keys[key]

    def cut(self, net):
        """The cut point behind a net that is not a combinational cell's output, as a term."""
        design = self.design
        if net in ("1'b0", None):
            return "false"
        if net == "1'b1":
            return "true"
        driver = design.driver.get(net)
        if driver is None:
            if net in design.netlist.ports:
                return self.key("port:" + net)
            return "false"
        name, pin = driver
        instance = design.netlist.instances[name]
        cell = design.cells[instance.cell]
        if cell.sequential and cell.state and pin in cell.functions:
            state = Term(self.key("register:" + name))
            values = {pin_name: Term("false") for pin_name in cell.inputs}
            values["D"] = state
            held = eval(liberty_expression(cell.next_state), {"MASK": Term("true")}, {"v": values}) \
                if cell.next_state else state
            inside = {cell.state[0]: held, cell.state[1]: ~held if isinstance(held, Term) else Term(Term.of(not held))}
            return Term.of(eval(liberty_expression(cell.functions[pin]), {"MASK": Term("true")}, {"v": inside}))
        if cell.sequential:
            return self.key("clock:" + name + "/" + pin)
        bits = instance.pins.get(pin.split("[")[0], [])
        return self.key(f"macro:{name}/{pin}" if "[" in pin or len(bits) != 1 else f"macro:{name}/{pin}")

    def term(self, net):
        """The name of a net's definition, written with those of its cone first."""
        design = self.design
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in self.names:
                continue
            driver = design.driver.get(current)
            if driver and driver[0] == "=":
                if ready:
                    self.names[current] = self.names[driver[1]]
                else:
                    stack.extend([(current, True), (driver[1], False)])
                continue
            if driver is None or driver[0] not in design.order:
                body = self.cut(current)
                self.names[current] = body
                continue
            instance = design.netlist.instances[driver[0]]
            cell = design.cells[instance.cell]
            inputs = [design.pin_nets.get((instance.name, pin)) for pin in cell.inputs]
            if not ready:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in self.names)
                continue
            values = {pin: Term(self.names[other] if other is not None else "false")
                      for pin, other in zip(cell.inputs, inputs)}
            body = Term.of(eval(liberty_expression(cell.functions[driver[1]]), {"MASK": Term("true")}, {"v": values}))
            if re.fullmatch(r"[a-z]\d+|true|false", body):
                self.names[current] = body
                continue
            if body not in self.shapes:
                self.shapes[body] = f"d{len(self.shapes)}"
                self.lines.append(f"(define-fun {self.shapes[body]} () Bool {body})")
            self.names[current] = self.shapes[body]
        return self.names[net]


def solver_vectors(released, patched, points, ours, solver, log, per_point=8, limit=DIRECTED):
    """Inputs on which each point's two functions differ, as bits of the directed segment: random simulation misses a
    change that needs many cut points at rare values at once, such as a wide count of zero beside a set flag."""
    keys = {}
    shapes = {}
    lines = []
    ours_encoder = Encoder(released, keys, shapes, lines)
    theirs_encoder = Encoder(patched, keys, shapes, lines)
    checks = []
    for point, net in sorted(points.items()):
        if point not in ours:
            continue
        checks.append((point, ours_encoder.term(ours[point]), theirs_encoder.term(net)))
    checks = [(point, left, right) for point, left, right in checks if left != right]
    head = ["(set-option :produce-models true)"]
    head += [f"(declare-const {name} Bool)" for name in keys.values()]
    head += lines
    by_name = {name: key for key, name in keys.items()}
    uses = {}
    for line in lines:
        name, body = line.split(" ", 2)[1], line
        uses[name] = re.findall(r"\b[cd]\d+\b", body.split("Bool", 1)[1])

    def support(*names):
        found = set()
        stack = list(names)
        seen_names = set()
        while stack:
            name = stack.pop()
            if name in seen_names:
                continue
            seen_names.add(name)
            if name.startswith("c"):
                found.add(name)
            else:
                stack.extend(uses.get(name, ()))
        return sorted(found, key=lambda item: int(item[1:]))

    import subprocess

    def run(script, name):
        path = pathlib.Path(log).with_name(name)
        path.write_text("\n".join(head + script) + "\n")
        result = subprocess.run([solver, "-smt2", str(path)], capture_output=True, text=True, timeout=3600)
        if result.returncode not in (0, 1) or "(error" in result.stdout and "sat" not in result.stdout:
            raise SystemExit(f"solver failed ({result.returncode}) on {path}: {(result.stderr or result.stdout)[-400:]}")
        return result.stdout.splitlines()

    # which points differ at all, then a few inputs for each of those
    script = []
    for point, left, right in checks:
        script += [f"(push 1)", f"(assert (xor {left} {right}))", "(check-sat)", "(pop 1)"]
    verdicts = [line.strip() for line in run(script, "points.smt2") if line.strip() in ("sat", "unsat", "unknown")]
    if len(verdicts) != len(checks):
        raise SystemExit(f"solver gave {len(verdicts)} verdicts for {len(checks)} points")
    if "unknown" in verdicts:
        raise SystemExit("solver left a point undecided")
    differing = [check for check, verdict in zip(checks, verdicts) if verdict == "sat"]
    rounds = max(1, min(per_point, limit // max(1, len(differing))))
    script = []
    for point, left, right in differing:
        named = support(left, right)
        script += [f"(echo \"point {point}\")", "(push 1)", f"(assert (xor {left} {right}))"]
        for round_ in range(rounds):
            if round_:
                picked = [named[int(hashlib.sha256(f"{point}:{round_}:{index}".encode()).hexdigest(), 16) % len(named)]
                          for index in range(6)]
                literals = " ".join(name if int(hashlib.sha256(f"{name}:{round_}".encode()).hexdigest(), 16) & 1
                                    else f"(not {name})" for name in picked)
                script.append(f"(check-sat-assuming ({literals}))")
            else:
                script.append("(check-sat)")
            script.append("(echo \"model\")")
            script.append(f"(get-value ({' '.join(named)}))")
        script.append("(pop 1)")
    output = run(script, "vectors.smt2") if differing else []
    vectors = {}
    bit = 0
    verdict = None
    model = None
    for line in output + ["point"]:
        line = line.strip()
        if line.startswith("point") or line in ("sat", "unsat", "unknown", "model"):
            if model is not None and verdict == "sat" and bit < limit:
                for name, value in re.findall(r"\((c\d+) (true|false)\)", " ".join(model)):
                    vectors.setdefault(by_name[name], []).append((bit, value == "true"))
                bit += 1
            model = None
        if line in ("sat", "unsat", "unknown"):
            verdict = line
        elif line == "model":
            model = []
        elif model is not None:
            model.append(line)
    differing = [point for point, left, right in differing]
    return vectors, differing, len(checks), bit


def find(args):
    libraries = args.liberty
    cells = read_liberty(libraries)
    netlist = Netlist(args.released, args.top)
    spares = {name: instance.cell for name, instance in netlist.instances.items() if is_spare(name, args.spare_prefix)}
    if not spares and not args.plan_cells:
        raise SystemExit(f"{args.released}: no instance named {args.spare_prefix}*")
    if not spares:
        # a patch planned on a layout without spares, on the cells that the spare plan names
        spares = {f"{args.spare_prefix}plan_{index}": master for index, master in enumerate(args.plan_cells)}

    released = Design(netlist, cells, skip=spares)
    patched = Design(Netlist(args.patched, args.top), cells)
    released.simulate()
    patched.simulate()

    # inputs that set the points apart where their functions differ, from a solver, in the directed segment, and
    # those on which an earlier edited netlist of this stage failed its proof
    if args.solver:
        vectors, differing, checked, count = solver_vectors(released, patched, patched.endpoints(), released.endpoints(),
                                                            args.solver, pathlib.Path(args.out) / "points.smt2")
        print(f"patch: the solver set {len(differing)} of {checked} points apart that differ in structure, "
              f"{count} vectors")
        if args.counter and pathlib.Path(args.counter).exists():
            extra = json.loads(pathlib.Path(args.counter).read_text())
            room = DIRECTED - count
            taken = 0
            for key, bits in extra.items():
                for bit, value in bits:
                    if bit < room:
                        vectors.setdefault(key, []).append((count + bit, value))
                        taken = max(taken, bit + 1)
            print(f"patch: {taken} vectors on which an earlier edited netlist failed its proof")
        released.vectors = patched.vectors = vectors
        released.words.clear()
        patched.words.clear()
        released.simulate()
        patched.simulate()

    # spares that a former change took are no longer free
    used = set()
    for name in spares:
        instance = released.netlist.instances.get(name)
        if instance is None:
            continue
        cell = cells[instance.cell]
        if not cell.inputs:
            continue
        for pin in cell.outputs:
            net = released.pin_nets.get((name, pin))
            if net and released.loads.get(net):
                used.add(name)

    changed, new, gone = compare(released, patched, args.ignore_port)
    changed_all = list(changed)
    points = patched.endpoints()
    ours = released.endpoints()

    # every net of the released design by its word, spares and constants aside. A net whose loads the patch takes
    # over keeps its driver's value, which is what a new read of it gives.
    index = {}
    physical = {}

    def build_index():
        index.clear()
        for net, word in released.words.items():
            word = physical.get(net, word)
            driver = released.driver.get(net)
            if word in (0, MASK) or (driver and is_spare(driver[0], args.spare_prefix)):
                continue
            if driver is None and net not in released.netlist.ports:
                continue
            index.setdefault(word, []).append(net)

    build_index()

    new_registers = sorted({point.rsplit("/", 1)[0] for point in new if not point.startswith("port:")})
    for name in new_registers:
        if not cells[patched.netlist.instances[name].cell].state:
            raise SystemExit(f"{name}: a new cell that is not a register ({patched.netlist.instances[name].cell}) cannot take a spare")

    # the gates that a net needs, down to nets that the released design has already
    gates = []
    boundary = {}
    register_outputs = {}
    seen = set()
    taken = set()

    # A value is read from a net inside the block where one holds it in either polarity. A block port's net keeps
    # its released wires and load, since the port budget and the level above time that net as released.
    block_ports = set()
    for direction in ("input", "output", "inout"):
        block_ports.update(released.netlist.port_bits(direction))

    # values that the patch itself makes, by word: the nets whose loads it took over
    produced = {}

    def source(word, banned=()):
        if word in produced:
            return ("patch", produced[word])
        same = [net for net in index.get(word, []) if net not in banned]
        inverted = [net for net in index.get(~word & MASK, []) if net not in banned]
        # the polarity whose net lies fewest buffers and inverters from the value's source, since hold and slew
        # buffers can add 200 ps to a register's output and the patch's inputs are inverted for free
        inside = [(buffer_depth(released, net), kind == "inverted", kind, net)
                  for kind, nets in (("same", same), ("inverted", inverted)) for net in nets if net not in block_ports]
        if inside:
            kind = min(inside)[2]
            return (kind, [net for _, _, other, net in inside if other == kind])
        if same:
            return ("same", same)
        if inverted:
            return ("inverted", inverted)
        return None

    def cover(starts, seen, taken, gates, boundary, register_outputs, banned=()):
        stack = list(starts)
        count = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            word = patched.value(net)
            if word in (0, MASK):
                boundary[net] = ("constant", int(word == MASK))
                continue
            found = source(word, banned)
            if found:
                boundary[net] = found
                continue
            driver = patched.driver.get(net)
            if driver is None:
                raise SystemExit(f"patched net {net} has no driver and no partner in the released design")
            if driver[0] == "=":
                gates.append(("=", net, driver[1]))
                stack.append(driver[1])
                continue
            instance = patched.netlist.instances[driver[0]]
            if instance.name in new_registers:
                register_outputs[net] = (instance.name, driver[1])
                continue
            cell = cells[instance.cell]
            if cell.sequential or not cell.functions:
                raise SystemExit(f"patched net {net} comes from {instance.name} ({instance.cell}), which the released design lacks")
            if instance.name in taken:
                continue
            taken.add(instance.name)
            gates.append((instance.name, net, None))
            count += 1
            for pin in cell.inputs:
                stack.append(patched.pin_nets[(instance.name, pin)])
        return count

    def cost(net, banned=()):
        return cover([net], set(seen), set(taken), [], {}, {}, banned)

    def cone(net, limit=3000):
        nets = []
        stack = [net]
        visited = set()
        while stack and len(nets) < limit:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            nets.append(net)
            driver = patched.driver.get(net)
            if driver is None or driver[0] == "=":
                continue
            instance = patched.netlist.instances[driver[0]]
            cell = cells[instance.cell]
            if cell.sequential or not cell.functions:
                continue
            for pin in cell.inputs:
                stack.append(patched.pin_nets[(instance.name, pin)])
        return nets

    # A changed point is first sought as a two-input function of its released value and one net of the patched
    # netlist, which keeps the released logic in use, and a whole new cone is taken only when none fits.
    def split(old, new_word, candidates):
        found = []
        for net in candidates:
            other = patched.value(net)
            table = 0
            fits = True
            for code, mask in enumerate((~old & ~other & MASK, ~old & other & MASK, old & ~other & MASK, old & other)):
                if not mask:
                    continue
                part = new_word & mask
                if part == mask:
                    table |= 1 << code
                elif part:
                    fits = False
                    break
            if fits and table not in (0, 15, 3, 12, 5, 10):
                found.append((net, table))
        return found

    # Rectification at released nets: a net inside the changed points' fan-in whose loads, given a new value, set
    # several changed points right and no other point wrong. Its value is found by simulation, with the net forced
    # to 0 and to 1, on the bits where that matters, and then matched to a released net, a net of the patched
    # netlist, or a two-input function of the net's own value and either. Nets are taken greedily, each by the
    # changed points that it sets right less the gates that it needs, and the rest go to the points themselves.
    rectified = []
    read_by_patch = set()
    slacks = {}
    if args.slack:
        for line in pathlib.Path(args.slack).read_text().splitlines():
            name, value = line.split("\t")
            slacks[name] = float(value)
    tables = {1: "~{a} & ~{b}", 2: "~{a} & {b}", 4: "{a} & ~{b}", 8: "{a} & {b}", 6: "{a} ^ {b}", 9: "~({a} ^ {b})",
              7: "~({a} & {b})", 11: "~{a} | {b}", 13: "{a} | ~{b}", 14: "{a} | {b}"}
    net_points = {}
    for point, net in ours.items():
        net_points.setdefault(net, []).append(point)

    def table_value(table, a, b):
        word = 0
        for code, mask in enumerate((~a & ~b & MASK, ~a & b & MASK, a & ~b & MASK, a & b)):
            if table >> code & 1:
                word |= mask
        return word

    def wanted(table, a, required, care):
        """The word and the care mask that the second input of a two-input table needs, or None."""
        word = 0
        mask = 0
        for value, half in ((0, ~a & care & MASK), (1, a & care)):
            if not half:
                continue
            low, high = table >> (2 * value) & 1, table >> (2 * value + 1) & 1
            if low == high:
                if (required ^ (MASK if low else 0)) & half:
                    return None
            elif high:
                word |= required & half
                mask |= half
            else:
                word |= ~required & half
                mask |= half
        return word, mask

    def backward(nets, limit):
        found = []
        reached = set()
        queue = list(nets)
        while queue and len(found) < limit:
            net = queue.pop(0)
            if net in reached:
                continue
            reached.add(net)
            found.append(net)
            driver = released.driver.get(net)
            if driver is None or driver[0] == "=":
                continue
            if driver[0] not in released.order:
                continue
            cell = cells[released.netlist.instances[driver[0]].cell]
            for pin in cell.inputs:
                queue.append(released.pin_nets[(driver[0], pin)])
        return found

    def match(required, care, own, banned, pool):
        """The cheapest function of the pool's nets, and of the net's own value, that gives required on care."""
        best = None

        def consider(price, spec):
            nonlocal best
            if best is None or price < best[0]:
                best = (price, spec)

        patched_fits = []
        for kind, net, word in pool:
            for inverted, value in ((False, word), (True, ~word & MASK)):
                if (value ^ required) & care:
                    continue
                if kind == "released":
                    consider(int(inverted), ("released", net, inverted))
                else:
                    patched_fits.append((int(inverted), ("patched", net, inverted)))
        if best and best[0] == 0:
            return best
        for table in tables:
            need = wanted(table, own, required, care)
            if need is None:
                continue
            word, mask = need
            for kind, net, value in pool:
                if (value ^ word) & mask:
                    continue
                if kind == "released":
                    consider(1, ("table", table, "released", net))
                else:
                    patched_fits.append((1, ("table", table, "patched", net)))
        # the patched nets' cones are costed last and few, since each is a search of its own
        for extra, spec in patched_fits[:40]:
            if best and best[0] <= extra:
                continue
            try:
                consider(extra + cost(spec[1] if spec[0] == "patched" else spec[3], banned), spec)
            except SystemExit:
                pass
        return best

    def spec_word(spec, own):
        if spec[0] == "released":
            word = physical.get(spec[1], released.words.get(spec[1], 0))
            return ~word & MASK if spec[2] else word
        if spec[0] == "patched":
            word = patched.value(spec[1])
            return ~word & MASK if spec[2] else word
        _, table, kind, net = spec
        other = physical.get(net, released.words.get(net, 0)) if kind == "released" else patched.value(net)
        return table_value(table, own, other)

    def wrong_points():
        return [point for point in changed if released.value(ours[point]) != patched.value(points[point])]

    candidates_done = set()
    while True:
        wrong = [point for point in wrong_points() if not point.startswith("port:")]
        if not wrong:
            break
        starts = [released.pin_nets[rewire_point(released, *point.rsplit("/", 1))] for point in wrong]
        # nets by the number of wrong points whose fan-in holds them, nearest first
        counts = {}
        for start in starts:
            for net in backward([start], 20000):
                counts[net] = counts.get(net, 0) + 1
        fan_in = sorted(counts, key=lambda net: -counts[net])[:6000]
        patched_cone = set()
        for point in wrong:
            patched_cone.update(cone(points[point], 1500))
        scored = []
        hits_of = {}
        # a site is a net with all its loads, or one load pin of a net whose other loads must keep its value
        for net in fan_in:
            driver = released.driver.get(net)
            if net in block_ports or driver is None or driver[0] == "=":
                continue
            if is_spare(driver[0], args.spare_prefix) or released.words.get(net) in (0, MASK, None):
                continue
            loads = released.loads.get(net, [])
            if any(owner == "=" for owner, _ in loads):
                continue
            # a net that a scan chain reads keeps its wire to the next flop's scan input, since a new function there
            # would pass the shifted bit through the patch's gates; only its other loads are sites
            scan_loads = [load for load in loads if load[1] == "SI"]
            sites = ([] if scan_loads else [None]) + (
                [tuple(load) for load in loads if load[0] in released.order and load[1] != "SI"] if len(loads) > 1 else [])
            for load in sites:
                if (net, load) in candidates_done:
                    continue
                if load is None:
                    nets, _ = released.fanout([net], limit=20000)
                else:
                    cell = cells[released.netlist.instances[load[0]].cell]
                    outputs = [released.pin_nets.get((load[0], pin)) for pin in cell.outputs]
                    if not any(out in counts for out in outputs):
                        continue
                    nets, _ = released.fanout([out for out in outputs if out], limit=20000)
                if nets is None or nets & read_by_patch:
                    continue
                reached = [point for other in nets for point in net_points.get(other, [])]
                hits = [point for point in reached if point in wrong]
                if hits:
                    hits_of[(net, load)] = hits
                    scored.append((len(hits), net, load, nets, reached))
        rank = {net: position for position, net in enumerate(fan_in)}
        if len(wrong) > 1:
            scored = [item for item in scored if counts[item[1]] > 1] or scored
        scored.sort(key=lambda item: (-item[0], rank[item[1]], item[2] is not None, item[2] or ()))
        best = None

        def force(net, load, value):
            if load is None:
                return released.evaluate({net: value})
            cell = cells[released.netlist.instances[load[0]].cell]
            values = {pin: released.value(released.pin_nets.get((load[0], pin))) for pin in cell.inputs}
            values[load[1]] = value
            overrides = {}
            for pin, text in cell.functions.items():
                out = released.pin_nets.get((load[0], pin))
                if out is not None:
                    overrides[out] = eval(released.compiled[text], {"MASK": MASK}, {"v": values})
            return released.evaluate(overrides)

        for hits, net, load, nets, reached in scored[:120]:
            if best and 2 * hits <= best[0]:
                break
            own = released.words[net]
            forced = {value: force(net, load, value) for value in (0, MASK)}
            # each value of the net is allowed where it sets no right point wrong, and wanted where it sets all right
            allowed = {}
            good = {}
            for value in (0, MASK):
                breaks = 0
                word = MASK
                for point in reached:
                    target = patched.value(points[point]) if point in points else released.value(ours[point])
                    before = released.value(ours[point])
                    now = forced[value].get(ours[point], before)
                    breaks |= (now ^ target) & ~(before ^ target)
                    word &= ~(now ^ target) & MASK
                allowed[value] = ~breaks & MASK
                good[value] = word
            hard = allowed[0] ^ allowed[MASK]
            soft = allowed[0] & allowed[MASK] & (good[0] ^ good[MASK])
            required = (hard & allowed[MASK]) | (soft & good[MASK])
            care = hard | soft
            if not care:
                continue
            banned = nets | {net}
            pool = [("released", other, physical.get(other, released.words[other])) for other in fan_in
                    if other not in banned and other not in block_ports and released.words.get(other) not in (0, MASK, None)]
            pool += [("patched", other, patched.value(other)) for other in sorted(patched_cone)
                     if patched.value(other) not in (0, MASK)]
            found = match(required, care, own, banned, pool)
            if found is None:
                continue
            price, spec = found
            value = spec_word(spec, own)
            after = force(net, load, value)
            fixed = 0
            broken = 0
            pairs_before = 0
            pairs_after = 0
            for point in reached:
                target = patched.value(points[point]) if point in points else released.value(ours[point])
                before = released.value(ours[point])
                now = after.get(ours[point], before)
                pairs_before += bin(before ^ target).count("1")
                pairs_after += bin(now ^ target).count("1")
                if (now ^ target) & ~(before ^ target) & MASK:
                    broken += 1
                elif point in wrong and now == target:
                    fixed += 1
            # wrong bits set right count as the share of the wrong points that they stand for
            if pairs_before:
                fixed = max(fixed, len(hits_of[(net, load)]) * (pairs_before - pairs_after) / pairs_before)
            # a point set right counts two gates, since patched alone it needs one at least and often more. A function
            # that reads the site's own net puts the patch's gates behind it, which costs a gate more where the net has
            # under --site-slack, and among equals the site with the most slack wins.
            slack = slacks.get(net, 1000.0)
            score = 2 * fixed - price + min(slack, 1000.0) / 10000
            if spec[0] == "table" and slack < args.site_slack:
                score -= 1
            # a plain move of loads onto another released net rests on simulation alone, which few bits of a rare
            # change can fool, so it needs many of them
            if spec[0] == "released" and bin(care).count("1") < 1024:
                continue
            if broken or fixed <= 0 or score <= 0:
                continue
            if best is None or score > best[0]:
                best = (score, fixed, price, net, load, spec, value, after, banned)
        if best is None:
            break
        score, fixed, price, net, load, spec, value, after, banned = best
        candidates_done.add((net, load))
        if load is None:
            physical[net] = released.words[net]
        for other, word in after.items():
            if other != net:
                released.words[other] = word
        if load is None:
            released.words[net] = value
        read_by_patch.add(net)
        if spec[0] == "released" or (spec[0] == "table" and spec[2] == "released"):
            read_by_patch.add(spec[1] if spec[0] == "released" else spec[3])
        else:
            reads_before = set(boundary)
            cover([spec[1] if spec[0] == "patched" else spec[3]], seen, taken, gates, boundary, register_outputs, banned)
            for other in set(boundary) - reads_before:
                if boundary[other][0] in ("same", "inverted"):
                    read_by_patch.update(boundary[other][1])
        loads = [[owner, pin] for owner, pin in released.loads.get(net, [])] if load is None else [list(load)]
        rectified.append({"net": net, "spec": spec, "loads": loads, "fixed": fixed, "gates": price})
        produced[value] = f"e{len(rectified) - 1}"
        build_index()
        print(f"patch: rectify {net if load is None else net + ' at ' + '/'.join(load)} ({len(loads)} loads): {fixed:.1f} changed points set right, about {price} gates, {spec}")

    changed = wrong_points()
    decomposed = {}
    order = sorted(changed, key=lambda point: point)
    for point in order:
        if point.startswith("port:"):
            continue
        owner, pin = point.rsplit("/", 1)
        head = rewire_point(released, owner, pin)
        old_net = released.pin_nets[head]
        old_word = released.value(old_net)
        new_word = patched.value(points[point])
        pool = [("released", net, physical.get(net, released.words[net])) for net in backward([old_net], 3000)
                if net not in block_ports and released.words.get(net) not in (0, MASK, None)]
        pool += [("patched", net, patched.value(net)) for net in cone(points[point])
                 if patched.value(net) not in (0, MASK)]
        found = match(new_word, MASK, old_word, set(), pool)
        if found and found[0] <= cost(points[point]):
            spec = found[1]
            decomposed[point] = (old_net, spec)
            if spec[0] == "patched" or (spec[0] == "table" and spec[2] == "patched"):
                cover([spec[1] if spec[0] == "patched" else spec[3]], seen, taken, gates, boundary, register_outputs)
    cover([points[point] for point in changed + new if point not in decomposed], seen, taken, gates, boundary,
          register_outputs)

    # spare flops: the bit that each one holds, and how its output shows it
    flop_masters = sorted({master for name, master in spares.items() if cells[master].state and name not in used})
    if new_registers and not flop_masters:
        raise SystemExit("the change adds registers, and the layout has no free spare flop")
    spare_flop = flop_masters[0] if flop_masters else None

    def output_polarity(cell, pin):
        values = {name: 0 for name in cell.inputs}
        values["D"] = MASK
        state = eval(liberty_expression(cell.next_state), {"MASK": MASK}, {"v": values})
        output = eval(liberty_expression(cell.functions[pin]), {"MASK": MASK},
                      {"v": {cell.state[0]: state, cell.state[1]: ~state & MASK}})
        return output == MASK

    flop_pin = None
    if spare_flop:
        flop_pin = cells[spare_flop].outputs[0]

    # the patch as one module of plain expressions, for synthesis onto the spare cells
    names = {}

    def port(net, prefix):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    # one input for each released net, so that a value read in both polarities comes from one wire
    inputs = []
    lines = []
    reads = {}
    def read(nets, inverted=False):
        key = tuple(nets)
        if key not in reads:
            reads[key] = f"b{len(inputs)}"
            inputs.append({"port": reads[key], "nets": list(nets), "inverted": inverted})
        return reads[key]

    for net, (kind, value) in sorted(boundary.items()):
        if kind == "constant":
            lines.append(f"  assign {port(net, 'w')} = 1'b{value};")
            continue
        if kind == "patch":
            lines.append(f"  assign {port(net, 'w')} = {value};")
            continue
        lines.append(f"  assign {port(net, 'w')} = {'~' if kind == 'inverted' else ''}{read(value, kind == 'inverted')};")

    registers = []
    for name in new_registers:
        cell = cells[patched.netlist.instances[name].cell]
        register = {"name": name, "cell": cell.name, "spare_cell": spare_flop, "spare_pin": flop_pin,
                    "input": f"q{len(registers)}", "output": None}
        same = output_polarity(cells[spare_flop], flop_pin)
        for net, (owner, pin) in register_outputs.items():
            if owner == name:
                ours = output_polarity(cell, pin)
                lines.append(f"  assign {port(net, 'w')} = {'' if ours == same else '~'}{register['input']};")
        registers.append(register)
    for kind, net, source in gates:
        if kind == "=":
            lines.append(f"  assign {port(net, 'w')} = {port(source, 'w')};")
            continue
        instance = patched.netlist.instances[kind]
        cell = cells[instance.cell]
        for pin, text in cell.functions.items():
            out = patched.pin_nets.get((instance.name, pin))
            if out is None:
                continue
            expression = liberty_expression(text).replace(" & MASK", "")
            for operand in cell.inputs:
                expression = expression.replace(f"v[{operand!r}]", port(patched.pin_nets[(instance.name, operand)], "w"))
            expression = expression.replace("MASK", "1'b1")
            lines.append(f"  assign {port(out, 'w')} = {expression};")
    outputs = []
    # rectified nets first, so that their outputs keep the names that later reads of them took
    for item in rectified:
        name = f"e{len(outputs)}"
        outputs.append({"port": name, "point": "net:" + item["net"], "new": False, "rewire": None, "loads": item["loads"]})
        spec = item["spec"]
        if spec[0] == "released":
            lines.append(f"  assign {name} = {'~' if spec[2] else ''}{read([spec[1]])};")
        elif spec[0] == "patched":
            lines.append(f"  assign {name} = {'~' if spec[2] else ''}{port(spec[1], 'w')};")
        else:
            _, table, kind, other = spec
            second = read([other]) if kind == "released" else port(other, "w")
            own = read([item["net"]])
            # the net's own value arrives as late as the release let it, as a changed register's does
            for entry in inputs:
                if entry["port"] == own:
                    entry["released"] = True
            lines.append(f"  assign {name} = {tables[table].format(a=own, b=second)};")
    for point in changed + new:
        name = f"e{len(outputs)}"
        target = point.rsplit("/", 1)
        owner = None
        if point in new:
            owner = target[0]
            for register in registers:
                if register["name"] == owner:
                    register["output"] = name
        elif not point.startswith("port:"):
            owner = rewire_point(released, target[0], target[1])
        outputs.append({"port": name, "point": point, "new": point in new,
                        "rewire": None if point.startswith("port:") or point in new else list(owner)})
        if point in decomposed and decomposed[point][1][0] != "table":
            spec = decomposed[point][1]
            value = read([spec[1]]) if spec[0] == "released" else port(spec[1], "w")
            lines.append(f"  assign {name} = {'~' if spec[2] else ''}{value};")
        elif point in decomposed:
            old_net, (_, table, kind, net) = decomposed[point]
            second = read([net]) if kind == "released" else port(net, "w")
            old = f"b{len(inputs)}"
            # the released value behind its last inverter, where it has one, saves the patch that inverter's delay
            driver = released.driver.get(old_net)
            before = None
            if driver and driver[0] != "=":
                cell = cells[released.netlist.instances[driver[0]].cell]
                if len(cell.inputs) == 1 and re.fullmatch(r"\(?\s*!\s*\(?\s*" + cell.inputs[0] + r"\s*\)?\s*\)?",
                                                           list(cell.functions.values())[0]):
                    before = released.pin_nets[(driver[0], cell.inputs[0])]
            if before:
                inputs.append({"port": old, "nets": [before], "inverted": True, "released": True})
                lines.append(f"  assign {name} = {tables[table].format(a='~' + old, b=second)};")
            else:
                inputs.append({"port": old, "nets": [old_net], "inverted": False, "released": True})
                lines.append(f"  assign {name} = {tables[table].format(a=old, b=second)};")
        else:
            lines.append(f"  assign {name} = {port(points[point], 'w')};")

    ports = [item["port"] for item in inputs] + [register["input"] for register in registers] + \
        [item["port"] for item in outputs]
    wires = sorted(name for name in names.values())
    text = [f"module eco_patch ({', '.join(ports)});"]
    for item in inputs:
        text.append(f"  input {item['port']};")
    for register in registers:
        text.append(f"  input {register['input']};")
    for item in outputs:
        text.append(f"  output {item['port']};")
    for wire in wires:
        text.append(f"  wire {wire};")
    text.extend(lines)
    text.append("endmodule")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "patch.v").write_text("\n".join(text) + "\n")
    (out / "read_nets.txt").write_text("\n".join(sorted({net for item in inputs for net in item["nets"]})) + "\n")

    gate_masters = sorted({master for name, master in spares.items() if not cells[master].sequential
                           and len(cells[master].inputs) > 0 and name not in used})
    (out / "spare_cells.txt").write_text("\n".join(gate_masters) + "\n")

    counts = {}
    for kind, net, source in gates:
        if kind != "=":
            cell = patched.netlist.instances[kind].cell
            counts[cell] = counts.get(cell, 0) + 1
    patch = {"changed": changed_all, "rectified": [{key: item[key] for key in ("net", "fixed", "gates")} for item in rectified],
             "changed_left": changed, "new": new, "gone": gone, "inputs": inputs, "registers": registers,
             "outputs": outputs, "patched_gates": counts, "spares": len(spares), "spares_used_before": sorted(used)}
    (out / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")

    print(f"patch: {len(changed_all)} changed points, {len(new)} new, {len(gone)} gone, {len(registers)} new registers")
    for point in changed_all:
        print(f"patch: changed {point}")
    print(f"patch: {len(rectified)} released nets rectified, {len(changed_all) - len(changed)} changed points set right "
          f"by them, {len(changed)} patched one by one")
    for point in new:
        print(f"patch: new {point}")
    for point in gone:
        print(f"patch: gone {point}")
    print(f"patch: {sum(counts.values())} gates of the patched netlist, {len(inputs)} inputs from the released design")
    print(f"patch: spares {len(spares)}, {len(used)} taken before, free gate cells {' '.join(gate_masters)}")
    if not changed_all and not new:
        raise SystemExit("patch: the two netlists do the same, so there is nothing to change")


def read_pins(path):
    """Location of every block pin in um."""
    pins = {}
    units = 1000.0
    inside = False
    name = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = unescape(match.group(1))
                match = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and name:
                    pins[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return pins


def assign(args):
    patch = json.loads(pathlib.Path(args.patch).read_text())
    cells = read_liberty(args.liberty)
    sizes = read_sizes(args.lef)
    places, masters = read_components(args.def_file, sizes)
    pins = read_pins(args.def_file)
    released = Design(Netlist(args.released, args.top), cells)
    mapped = Netlist(args.mapped, "eco_patch")
    used_before = set(patch["spares_used_before"])
    spares = {name: master for name, master in masters.items() if is_spare(name, args.spare_prefix) and name not in used_before}

    def driver_place(net):
        driver = released.driver.get(net)
        if driver is None or driver[0] == "=":
            return pins.get(net)
        return places.get(driver[0])

    # fixed points: the endpoints that the patch drives
    anchors = {}
    for output in patch["outputs"]:
        if output["rewire"]:
            anchors[output["port"]] = places[output["rewire"][0]]
        elif output.get("loads"):
            spots = [places[owner] for owner, pin in output["loads"]]
            anchors[output["port"]] = (sum(x for x, y in spots) / len(spots), sum(y for x, y in spots) / len(spots))
        elif output["point"].startswith("port:"):
            anchors[output["port"]] = pins[output["point"][5:]]
    centre = (sum(x for x, y in anchors.values()) / len(anchors), sum(y for x, y in anchors.values()) / len(anchors))

    # each input of the patch from the released net that lies nearest to the endpoints
    chosen = {}
    for item in patch["inputs"]:
        best = min(item["nets"], key=lambda net: (buffer_depth(released, net), distance(driver_place(net) or centre, centre)))
        chosen[item["port"]] = best
        anchors[item["port"]] = driver_place(best) or centre

    # the patch's cells and the new registers are placed by the mean of their neighbours, then each takes the
    # nearest free spare of its cell
    nodes = {}
    for name, instance in mapped.instances.items():
        nodes[name] = {"cell": instance.cell, "pins": {pin: bits[0] for pin, bits in instance.pins.items() if bits}}
    for register in patch["registers"]:
        nodes["register:" + register["name"]] = {"cell": register["spare_cell"],
                                                 "pins": {"D": register["output"], register["spare_pin"]: register["input"]}}
    aliases = {}
    for left, right in mapped.assigns:
        aliases[left] = right
    for node in nodes.values():
        node["pins"] = {pin: aliases.get(net, net) for pin, net in node["pins"].items()}
    members = {}
    for name, node in nodes.items():
        for net in node["pins"].values():
            members.setdefault(net, []).append(name)
    position = {name: centre for name in nodes}
    fixed = {}

    # a cell that drives an endpoint counts it four times, so that the last gate of a path sits near its register
    # A cell that reads the released value of a changed register counts that value four times too, because it
    # arrives as late as the release's timing let it, so the gates that join it to its register sit on its own path.
    # So does a cell that reads a net whose released setup slack is under --late-slack, because a wire out to a far
    # spare can take most of that slack from the weak drivers of the lane.
    slack = {}
    if args.slack:
        for line in pathlib.Path(args.slack).read_text().splitlines():
            name, value = line.split("\t")
            slack[name] = float(value)
    endpoints = {output["port"] for output in patch["outputs"]}
    late = {item["port"] for item in patch["inputs"] if item.get("released")
            or slack.get(chosen[item["port"]], math.inf) < args.late_slack}
    print(f"assign: {len(late)} inputs read late, " + ", ".join(
        f"{chosen[port]} {slack[chosen[port]]:.1f} ps" for port in sorted(late) if chosen[port] in slack))

    def neighbours(name):
        points = []
        for net in nodes[name]["pins"].values():
            if net in anchors:
                points.extend([anchors[net]] * (4 if net in endpoints or net in late else 1))
            for other in members.get(net, []):
                if other != name:
                    points.append(fixed.get(other, position[other]))
        return points

    def relax():
        for _ in range(60):
            for name in nodes:
                if name in fixed:
                    continue
                points = neighbours(name)
                if points:
                    position[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    taken = {}
    relax()
    while len(taken) < len(nodes):
        free = [name for name in nodes if name not in taken]
        # the node most tied to fixed points goes first
        name = max(free, key=lambda item: (sum(4 if net in late or net in endpoints else 1
                                               for net in nodes[item]["pins"].values() if net in anchors)
                                           + sum(1 for net in nodes[item]["pins"].values()
                                                 for other in members.get(net, []) if other in fixed), item))
        cell = nodes[name]["cell"]
        candidates = [spare for spare, master in spares.items() if master == cell and spare not in taken.values()]
        if not candidates:
            raise SystemExit(f"assign: no free spare {cell} is left for {name}; the spare plan needs more of them")
        # a patch placed badly on purpose takes the farthest spare, to see the stage's timing check fail
        pick = max if args.place == "farthest" else min
        best = pick(candidates, key=lambda spare: distance(places[spare], position[name]))
        taken[name] = best
        fixed[name] = places[best]
        relax()

    # A patch net whose loads lie far apart on spares of several groups takes a free spare buffer at the far loads,
    # since one x1 gate slews past the kit's limit over such a wire: the codec's close net, from one gate to eight
    # NOR2 in six groups, reached 468 ps at SS against 320 ps.
    buffers = sorted(spare for spare, master in spares.items() if cells[master].functions and buffer_cell(cells[master])
                     and spare not in taken.values())
    drivers = {}
    for name, node in nodes.items():
        cell = cells.get(node["cell"])
        for pin, net in node["pins"].items():
            if cell is not None and pin in cell.outputs:
                drivers[net] = name
    for net, driver in sorted(drivers.items()):
        loads = [(name, pin) for name, node in nodes.items() for pin, other in node["pins"].items()
                 if other == net and name != driver and pin in cells[node["cell"]].inputs]
        origin = places[taken[driver]]
        far = [(name, pin) for name, pin in loads if distance(places[taken[name]], origin) > args.split / 2]
        if len(far) < 2 or max(distance(places[taken[name]], origin) for name, pin in far) <= args.split or not buffers:
            continue
        centre_far = (sum(places[taken[name]][0] for name, pin in far) / len(far),
                      sum(places[taken[name]][1] for name, pin in far) / len(far))
        spare = min(buffers, key=lambda item: distance(places[item], centre_far))
        buffers.remove(spare)
        master = cells[spares[spare]]
        branch = f"{net}_far"
        name = f"buffer:{net}"
        nodes[name] = {"cell": spares[spare], "pins": {master.inputs[0]: net, master.outputs[0]: branch}}
        taken[name] = spare
        fixed[name] = places[spare]
        position[name] = places[spare]
        for load, pin in far:
            nodes[load]["pins"][pin] = branch
        print(f"assign: {net} drives {len(far)} far loads through {spare}")
    members.clear()
    for name, node in nodes.items():
        for net in node["pins"].values():
            members.setdefault(net, []).append(name)

    # connections
    edits = []
    new_nets = {}

    def net_of(net):
        # an output that synthesis wrote as an assign of an input is that input's released net
        while net in aliases and net not in chosen:
            net = aliases[net]
        if net in chosen:
            return chosen[net]
        if net not in new_nets:
            new_nets[net] = f"{args.tag}_{len(new_nets)}"
        return new_nets[net]

    rows = []
    place_of = {}
    for name, spare in sorted(taken.items(), key=lambda item: item[1]):
        node = nodes[name]
        points = neighbours(name)
        joined = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) if points else centre
        place_of[name] = joined
        rows.append((spare, node["cell"], name, places[spare], distance(places[spare], joined)))
        for pin, net in sorted(node["pins"].items()):
            edits.append(("connect", spare, pin, net_of(net)))
    for output in patch["outputs"]:
        if output["rewire"]:
            owner, pin = output["rewire"]
            edits.append(("connect", owner, pin, net_of(output["port"])))
        elif output.get("loads"):
            for owner, pin in output["loads"]:
                edits.append(("connect", owner, pin, net_of(output["port"])))
        elif output["point"].startswith("port:"):
            raise SystemExit(f"assign: {output['point']} changes, and the stage rewires no port")

    lines = [f"eco_connect {{{owner}}} {pin} {{{net}}}" for kind, owner, pin, net in edits]
    out = pathlib.Path(args.out)
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")
    spare_names = {register["name"]: taken["register:" + register["name"]] for register in patch["registers"]}
    (out / "registers.json").write_text(json.dumps(spare_names, indent=1) + "\n")
    # the cause of each spare beyond reach: no spare of its cell nearer, or the nearer ones taken by other gates
    owners = {spare: name for name, spare in taken.items()}
    causes = {}
    for spare, cell, name, place, far in rows:
        if not args.reach or far <= args.reach:
            continue
        joined = place_of[name]
        nearer = sorted((distance(places[other], joined), other) for other, master in spares.items()
                        if master == cell and distance(places[other], joined) < far)
        if args.place == "farthest":
            causes[spare] = "placed on the farthest spare on purpose (ECO_PLACE=farthest)"
        elif not nearer:
            causes[spare] = f"no free {cell} nearer"
        else:
            causes[spare] = f"the {len(nearer)} nearer {cell} taken by " + ", ".join(
                f"{owners.get(other, 'none (free, its gate took a spare before the gates around it settled)')} ({length:.1f} um)" for length, other in nearer)
    with open(out / "spares_used.tsv", "w") as table:
        table.write("spare\tcell\tpatch\tx_um\ty_um\tdistance_um\tbeyond_reach\n")
        for spare, cell, name, (x, y), far in rows:
            table.write(f"{spare}\t{cell}\t{name}\t{x:.3f}\t{y:.3f}\t{far:.1f}\t{causes.get(spare, '')}\n")
    far = max(row[4] for row in rows)
    print(f"assign: {len(rows)} spares used, {len(new_nets)} new nets, {len(edits)} connections, farthest "
          f"{far:.1f} um from the logic it joins")
    for spare, cell, name, (x, y), distance_um in rows:
        print(f"assign: {spare} {cell} for {name} at ({x:.2f}, {y:.2f}), {distance_um:.1f} um")
    for spare, cause in causes.items():
        print(f"assign: {spare} lies beyond the reach of {args.reach:g} um: {cause}")
    if causes:
        print(f"assign: {len(causes)} spares beyond the reach of {args.reach:g} um, the farthest {far:.1f} um from its logic")


def counter(args):
    """Inputs on which an edited netlist and the patched one differ, kept beside those of earlier tries, for find."""
    cells = read_liberty(args.liberty)
    edited = Design(Netlist(args.edited, args.top), cells)
    patched = Design(Netlist(args.patched, args.top), cells)
    edited.simulate()
    patched.simulate()
    points = {point: net for point, net in patched.endpoints().items()
              if not (point.startswith("port:") and any(re.fullmatch(pattern.replace("*", ".*"), point[5:])
                                                         for pattern in args.ignore_port))}
    vectors, differing, checked, count = solver_vectors(edited, patched, points, edited.endpoints(), args.solver,
                                                        pathlib.Path(args.out).with_suffix(".smt2"), per_point=4)
    path = pathlib.Path(args.out)
    kept = json.loads(path.read_text()) if path.exists() else {}
    start = 1 + max((bit for bits in kept.values() for bit, value in bits), default=-1)
    for key, bits in vectors.items():
        kept.setdefault(key, []).extend([start + bit, value] for bit, value in bits)
    path.write_text(json.dumps(kept) + "\n")
    print(f"counter: the edited netlist differs at {len(differing)} points, {count} vectors kept in {path}")
    for point in differing[:20]:
        print(f"counter: differs at {point}")


def arrivals(args):
    """An SDC for mapping the patch: each input arrives as late as its released slack leaves room for, against a
    virtual clock of the core period, so that a gate with a late input is built last."""
    patch = json.loads(pathlib.Path(args.patch).read_text())
    slack = {}
    for line in pathlib.Path(args.slack).read_text().splitlines():
        name, value = line.split("\t")
        slack[name] = float(value)
    lines = [f"create_clock -name eco -period {args.period:g}"]
    for item in patch["inputs"]:
        known = [slack[net] for net in item["nets"] if net in slack]
        delay = max(0.0, args.period - min(known)) if known else 0.0
        lines.append(f"set_input_delay -clock eco {delay:.1f} [get_ports {item['port']}]")
    for register in patch["registers"]:
        lines.append(f"set_input_delay -clock eco 0 [get_ports {register['input']}]")
    lines.append("set_output_delay -clock eco 0 [all_outputs]")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


def rename(args):
    """A copy of a netlist in which each spare flop that took a new register bears the register's name, for a proof
    that pairs registers by name."""
    names = json.loads(pathlib.Path(args.registers).read_text())
    text = pathlib.Path(args.netlist).read_text()
    for register, spare in names.items():
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            raise SystemExit(f"{args.netlist}: spare {spare} found {count} times")
    pathlib.Path(args.output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO: the changed logic of a patched netlist, and its place on the spare cells")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("find", help="match the patched netlist to the released one and write the patch")
    command.add_argument("--released", required=True, help="final netlist of the released layout")
    command.add_argument("--patched", required=True, help="netlist synthesized from the changed sources")
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--plan-cells", nargs="*", default=[], help="spare cells to plan on where the layout has none")
    command.add_argument("--ignore-port", nargs="*", default=[], help="outputs that the layout rewires, such as scan outputs")
    command.add_argument("--slack", help="released setup slack of every net in ps, by which rectified nets are chosen")
    command.add_argument("--site-slack", type=float, default=100.0, help="slack in ps under which reading a site's own net costs a gate")
    command.add_argument("--counter", help="vectors on which an earlier edited netlist differed, from the command counter")
    command.add_argument("--solver", help="an SMT solver that reads SMT-LIB 2, for the vectors where random simulation misses a change")
    command.add_argument("--out", required=True)
    command.set_defaults(run=find)

    command = commands.add_parser("assign", help="place the mapped patch on the nearest free spares")
    command.add_argument("--patch", required=True, help="patch.json of find")
    command.add_argument("--mapped", required=True, help="the patch synthesized onto the spare cells")
    command.add_argument("--released", required=True)
    command.add_argument("--def", dest="def_file", required=True, help="the released layout")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--tag", default="net", help="stem of the new nets' names")
    command.add_argument("--reach", type=float, default=0.0, help="the spare plan's reach in um")
    command.add_argument("--slack", help="released setup slack of the nets that the patch reads, in ps")
    command.add_argument("--late-slack", type=float, default=0.0, help="slack in ps under which a read counts four times")
    command.add_argument("--split", type=float, default=40.0,
                         help="a patch net whose loads reach farther than this from its driver, in um, takes a spare buffer")
    command.add_argument("--place", choices=["nearest", "farthest"], default="nearest",
                         help="the spare of its cell that each gate takes")
    command.add_argument("--out", required=True)
    command.set_defaults(run=assign)

    command = commands.add_parser("counter", help="vectors on which an edited netlist differs from the patched one")
    command.add_argument("--edited", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--ignore-port", nargs="*", default=[])
    command.add_argument("--solver", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=counter)

    command = commands.add_parser("arrivals", help="an SDC of the patch inputs' arrivals, from their released slack")
    command.add_argument("--patch", required=True)
    command.add_argument("--slack", required=True, help="read_slack.tsv of the slack session")
    command.add_argument("--period", type=float, default=1000.0, help="the virtual clock's period in ps")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=arrivals)

    command = commands.add_parser("rename", help="name the spare flops after the registers that they took")
    command.add_argument("--netlist", required=True)
    command.add_argument("--registers", required=True, help="registers.json of assign")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=rename)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
