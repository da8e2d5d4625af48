#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
SPARE = re.compile(r"^spare_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    # bits of a connection, most significant first, and the position after it
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                raise NetlistError(f"{path}: text outside a module near '{token}'")
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = name_of(word)
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left, _ = parse_expression(tokens, position + 1, module)
                right, _ = parse_expression(tokens, equal + 1, module)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    if source is not None:
                        module.alias[target] = source
                position = end + 1
            else:
                master = name_of(token)
                instance = name_of(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError(f"{module.name}: cannot read the statement at '{token} {tokens[position + 1]}'")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise NetlistError(f"{module.name}/{instance}: connections must be by name")
                    pin = name_of(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(tokens, position, module)
                    pins[pin] = bits
                    position += 1
                if tokens[position + 1] != ";":
                    raise NetlistError(f"{module.name}/{instance}: missing ';'")
                position += 2
                module.instances[instance] = (master, pins)
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                child = modules.get(master)
                width = len(bits)
                for offset, net in enumerate(bits):
                    if net is None:
                        continue
                    if child is not None and pin in child.widths:
                        bit_name = child.bits(pin)[offset]
                    elif width == 1:
                        bit_name = pin
                    else:
                        # a macro's bus, which no chain passes
                        bit_name = f"{pin}/{offset}"
                    module.loads[module.resolve(net)].append((instance, bit_name))
    return modules


def output_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin, [])
    if len(bits) != 1 or bits[0] is None:
        return None
    return module.resolve(bits[0])


def next_stops(modules, path, net, parity):
    # through buffers, inverters and levels of hierarchy to the scan inputs that a net reaches
    stops = []
    pending = [(path, net, parity)]
    seen = set()
    while pending:
        path, net, parity = pending.pop()
        module = modules[path[-1][1]]
        net = module.resolve(net)
        if (tuple(path), net) in seen:
            continue
        seen.add((tuple(path), net))
        for instance, pin in module.loads[net]:
            master = module.instances[instance][0]
            if master in modules:
                if re.match(r"scan_in\[\d+\]$", pin) and modules[master].directions.get("scan_in") == "input":
                    pending.append((path + [(instance, master)], pin, parity))
            elif SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", path, instance, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                driven = output_net(module, instance, "Y")
                if driven is not None:
                    pending.append((path, driven, parity ^ (1 if INVERTER.match(master) else 0)))
        match = re.match(r"scan_out\[(\d+)\]$", net)
        if match and module.directions.get("scan_out") == "output":
            if len(path) == 1:
                stops.append(("port", path, int(match.group(1)), parity))
            else:
                parent = modules[path[-2][1]]
                instance = path[-1][0]
                bits = parent.instances[instance][1].get("scan_out", [])
                index = modules[path[-1][1]].bits("scan_out").index(net)
                if index < len(bits) and bits[index] is not None:
                    pending.append((path[:-1], bits[index], parity))
    return stops


def hierarchical(path, instance):
    return ".".join([step[0] for step in path[1:]] + [instance])


def trace(modules, top, index):
    path = [("", top)]
    net = f"scan_in[{index}]"
    parity = 0
    flops = []
    visited = set()
    where = f"scan_in[{index}]"
    while True:
        stops = next_stops(modules, path, net, parity)
        if not stops:
            raise NetlistError(f"chain {index} is cut after {where}: no scan input or scan_out port follows")
        if len(stops) > 1:
            names = ", ".join(stop[2] if stop[0] == "port" else hierarchical(stop[1], stop[2]) for stop in stops[:4])
            raise NetlistError(f"chain {index} forks after {where} into {names}")
        kind, path, target, parity = stops[0]
        if kind == "port":
            if target != index:
                raise NetlistError(f"chain {index} ends on scan_out[{target}]")
            if not flops:
                raise NetlistError(f"chain {index} holds no flop")
            return flops, parity
        where = hierarchical(path, target)
        if where in visited:
            raise NetlistError(f"chain {index} loops at {where}")
        visited.add(where)
        flops.append(where)
        module = modules[path[-1][1]]
        net = output_net(module, target, "QN")
        if net is None:
            raise NetlistError(f"chain {index} is cut at {where}: its QN is not connected")
        # the scan flop has only an inverted output
        parity ^= 1


def flops_below(modules, module_name, prefix=""):
    # every flip-flop of the hierarchy, by its dotted name
    for instance, (master, _) in modules[module_name].instances.items():
        if master in modules:
            yield from flops_below(modules, master, f"{prefix}{instance}.")
        elif FLOP.match(master):
            yield f"{prefix}{instance}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True, help="length and polarity of each chain, for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        width = len(modules[arguments.top].bits("scan_in"))
        if width != arguments.chains or len(modules[arguments.top].bits("scan_out")) != arguments.chains:
            raise NetlistError(f"{arguments.top} has {width} scan inputs, {arguments.chains} chains expected")
        chains = [trace(modules, arguments.top, index) for index in range(arguments.chains)]
        # spare flops wait outside the chains, and every other flop must be in one
        chained = {flop for flops, _ in chains for flop in flops}
        outside = [flop for flop in flops_below(modules, arguments.top) if flop not in chained]
        spares = [flop for flop in outside if SPARE.match(flop.split(".")[-1])]
        unchained = sorted(set(outside) - set(spares))
        if unchained:
            raise NetlistError(f"{len(unchained)} flops are in no chain: {', '.join(unchained[:4])}")
    except NetlistError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.table, "w") as table, open(arguments.report, "w") as report:
        for index, (flops, parity) in enumerate(chains):
            table.write(f"{index} {len(flops)} {parity}\n")
            report.write(f"chain {index}: {len(flops)} flops, output {'inverted' if parity else 'true'}, "
                         f"{flops[0]} to {flops[-1]}\n")
        report.write(f"spare flops outside the chains: {len(spares)}\n")
    total = sum(len(flops) for flops, _ in chains)
    print(f"scan chains: {arguments.chains} chains, {total} flops, longest {max(len(f) for f, _ in chains)}, "
          f"{len(spares)} spare flops outside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
