import argparse
import gzip
import hashlib
import json
import math
import pathlib
import re

SEGMENT = 512
WIDTH = 8 * SEGMENT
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
    return word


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
        return random_word(key)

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
    points = patched.endpoints()

    # every net of the released design by its word, spares and constants aside
    index = {}
    for net, word in released.words.items():
        driver = released.driver.get(net)
        if word in (0, MASK) or (driver and is_spare(driver[0], args.spare_prefix)):
            continue
        if driver is None and net not in released.netlist.ports:
            continue
        index.setdefault(word, []).append(net)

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

    def source(word):
        same = index.get(word, [])
        inverted = index.get(~word & MASK, [])
        for kind, nets in (("same", same), ("inverted", inverted)):
            inside = [net for net in nets if net not in block_ports]
            if inside:
                return (kind, inside)
        if same:
            return ("same", same)
        if inverted:
            return ("inverted", inverted)
        return None

    def cover(starts, seen, taken, gates, boundary, register_outputs):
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
            found = source(word)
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

    def cost(net):
        return cover([net], set(seen), set(taken), [], {}, {})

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
        best = None
        for net, table in split(old_word, new_word, cone(points[point])):
            price = cost(net)
            if best is None or price < best[2]:
                best = (net, table, price)
        if best:
            decomposed[point] = (old_net, best[0], best[1])
            cover([best[0]], seen, taken, gates, boundary, register_outputs)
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
    for net, (kind, value) in sorted(boundary.items()):
        if kind == "constant":
            lines.append(f"  assign {port(net, 'w')} = 1'b{value};")
            continue
        key = tuple(value)
        if key not in reads:
            reads[key] = f"b{len(inputs)}"
            inputs.append({"port": reads[key], "nets": value, "inverted": kind == "inverted"})
        lines.append(f"  assign {port(net, 'w')} = {'~' if kind == 'inverted' else ''}{reads[key]};")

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
    tables = {1: "~{a} & ~{b}", 2: "~{a} & {b}", 4: "{a} & ~{b}", 8: "{a} & {b}", 6: "{a} ^ {b}", 9: "~({a} ^ {b})",
              7: "~({a} & {b})", 11: "~{a} | {b}", 13: "{a} | ~{b}", 14: "{a} | {b}"}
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
        if point in decomposed:
            old_net, net, table = decomposed[point]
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
                lines.append(f"  assign {name} = {tables[table].format(a='~' + old, b=port(net, 'w'))};")
            else:
                inputs.append({"port": old, "nets": [old_net], "inverted": False, "released": True})
                lines.append(f"  assign {name} = {tables[table].format(a=old, b=port(net, 'w'))};")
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
    patch = {"changed": changed, "new": new, "gone": gone, "inputs": inputs, "registers": registers,
             "outputs": outputs, "patched_gates": counts, "spares": len(spares), "spares_used_before": sorted(used)}
    (out / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")

    print(f"patch: {len(changed)} changed points, {len(new)} new, {len(gone)} gone, {len(registers)} new registers")
    for point in changed:
        print(f"patch: changed {point}")
    for point in new:
        print(f"patch: new {point}")
    for point in gone:
        print(f"patch: gone {point}")
    print(f"patch: {sum(counts.values())} gates of the patched netlist, {len(inputs)} inputs from the released design")
    print(f"patch: spares {len(spares)}, {len(used)} taken before, free gate cells {' '.join(gate_masters)}")
    if not changed and not new:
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
        elif output["point"].startswith("port:"):
            anchors[output["port"]] = pins[output["point"][5:]]
    centre = (sum(x for x, y in anchors.values()) / len(anchors), sum(y for x, y in anchors.values()) / len(anchors))

    # each input of the patch from the released net that lies nearest to the endpoints
    chosen = {}
    for item in patch["inputs"]:
        best = min(item["nets"], key=lambda net: distance(driver_place(net) or centre, centre))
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
        best = min(candidates, key=lambda spare: distance(places[spare], position[name]))
        taken[name] = best
        fixed[name] = places[best]
        relax()

    # connections
    edits = []
    new_nets = {}

    def net_of(net):
        if net in chosen:
            return chosen[net]
        if net not in new_nets:
            new_nets[net] = f"{args.tag}_{len(new_nets)}"
        return new_nets[net]

    rows = []
    for name, spare in sorted(taken.items(), key=lambda item: item[1]):
        node = nodes[name]
        points = neighbours(name)
        joined = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) if points else centre
        rows.append((spare, node["cell"], name, places[spare], distance(places[spare], joined)))
        for pin, net in sorted(node["pins"].items()):
            edits.append(("connect", spare, pin, net_of(net)))
    for output in patch["outputs"]:
        if output["rewire"]:
            owner, pin = output["rewire"]
            edits.append(("connect", owner, pin, net_of(output["port"])))
        elif output["point"].startswith("port:"):
            raise SystemExit(f"assign: {output['point']} changes, and the stage rewires no port")

    lines = [f"eco_connect {{{owner}}} {pin} {{{net}}}" for kind, owner, pin, net in edits]
    out = pathlib.Path(args.out)
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")
    spare_names = {register["name"]: taken["register:" + register["name"]] for register in patch["registers"]}
    (out / "registers.json").write_text(json.dumps(spare_names, indent=1) + "\n")
    with open(out / "spares_used.tsv", "w") as table:
        table.write("spare\tcell\tpatch\tx_um\ty_um\tdistance_um\n")
        for spare, cell, name, (x, y), far in rows:
            table.write(f"{spare}\t{cell}\t{name}\t{x:.3f}\t{y:.3f}\t{far:.1f}\n")
    far = max(row[4] for row in rows)
    print(f"assign: {len(rows)} spares used, {len(new_nets)} new nets, {len(edits)} connections, farthest "
          f"{far:.1f} um from the logic it joins")
    for spare, cell, name, (x, y), distance_um in rows:
        print(f"assign: {spare} {cell} for {name} at ({x:.2f}, {y:.2f}), {distance_um:.1f} um")
    if args.reach and far > args.reach:
        print(f"assign: a spare lies {far:.1f} um from its logic, beyond the reach of {args.reach} um")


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
    command.add_argument("--out", required=True)
    command.set_defaults(run=assign)

    command = commands.add_parser("rename", help="name the spare flops after the registers that they took")
    command.add_argument("--netlist", required=True)
    command.add_argument("--registers", required=True, help="registers.json of assign")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=rename)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
