import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def split_node(token, delimiter):
    parts = re.split(r"(?<!\\)" + re.escape(delimiter), token)
    if len(parts) == 1:
        return token, None
    return delimiter.join(parts[:-1]), parts[-1]


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []


class Spef:
    """one level's file, read once for its header, names and boundary nets, and streamed again when written"""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope
        self.header = {}
        self.names = {}
        self.net_count = 0
        self.highest_index = 0

    def prefixed(self, name):
        return self.scope + name

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise SpefError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def lines(self):
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                yield number, line.rstrip("\n")

    def scale(self, key, reference):
        value, unit = self.header[key].split()
        mine = float(value) * UNITS[unit.upper()]
        theirs_value, theirs_unit = reference.header[key].split()
        return mine / (float(theirs_value) * UNITS[theirs_unit.upper()])

    def read_names(self, boundary):
        """header, name map and ports; the whole body of each net that boundary(net) selects"""
        section = None
        net = None
        selected = {}
        for number, line in self.lines():
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if net is None and keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                                           "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
                                           "*L_UNIT"):
                self.header[keyword[1:]] = line[len(keyword):].strip()
                continue
            if keyword == "*NAME_MAP":
                section = "names"
                continue
            if keyword == "*PORTS":
                section = "ports"
                continue
            if keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*GROUND_NETS", "*POWER_NETS", "*DEFINE", "*PDEFINE"):
                raise SpefError(f"{self.path}:{number}: {keyword} is not supported")
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{self.path}:{number}: unparsed net header")
                self.net_count += 1
                net = Net(words[1], words[2])
                section = "conn-wait"
                continue
            if section == "names":
                if len(words) != 2 or not keyword.startswith("*"):
                    raise SpefError(f"{self.path}:{number}: unparsed name map line")
                self.names[keyword] = words[1]
                self.highest_index = max(self.highest_index, int(keyword[1:]))
                continue
            if section == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise SpefError(f"{self.path}:{number}: unparsed port line")
                continue
            if net is None:
                raise SpefError(f"{self.path}:{number}: unparsed line")
            if keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
                if boundary(self, net):
                    selected[self.name(net.name)] = net
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*INDUC":
                raise SpefError(f"{self.path}:{number}: inductance is not supported")
            elif keyword == "*END":
                net = None
                section = None
            elif section == "conn":
                if keyword not in ("*P", "*I") or len(words) < 3:
                    raise SpefError(f"{self.path}:{number}: unparsed connection")
                net.conn.append(words)
            elif section == "cap":
                if len(words) not in (3, 4):
                    raise SpefError(f"{self.path}:{number}: unparsed capacitance")
                if self.name(net.name) in selected:
                    net.caps.append(words[1:])
            elif section == "res":
                if len(words) != 4:
                    raise SpefError(f"{self.path}:{number}: unparsed resistance")
                if self.name(net.name) in selected:
                    net.resistors.append(words[1:])
            else:
                raise SpefError(f"{self.path}:{number}: unparsed line")
        for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT"):
            if key not in self.header:
                raise SpefError(f"{self.path}: no *{key} in the header")
        return selected

    def nets(self):
        """every net of the file, in order, with its connections, capacitances and resistors"""
        net = None
        section = None
        for number, line in self.lines():
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                net = Net(words[1], words[2])
            elif net is None:
                continue
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                yield net
                net = None
            elif section == "conn":
                net.conn.append(words)
            elif section == "cap":
                net.caps.append(words[1:])
            else:
                net.resistors.append(words[1:])


def bus_key(name):
    """a port name without escapes, as the top and the partition may escape it differently"""
    return name.replace("\\", "")


class Merge:
    def __init__(self, top, partitions):
        self.top = top
        self.partitions = partitions
        self.files = [top] + partitions
        self.parent = {}

    def find(self, key):
        while self.parent.setdefault(key, key) != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def read(self):
        instances = {spef.scope.rstrip("/"): spef for spef in self.partitions}
        self.instances = instances

        def top_boundary(spef, net):
            for words in net.conn:
                if words[0] == "*I":
                    owner, pin = split_node(words[1], spef.header["DELIMITER"])
                    if spef.name(owner) in instances:
                        return True
            return False

        def partition_boundary(spef, net):
            return any(words[0] == "*P" for words in net.conn)

        self.segments = {}
        self.segments[self.top] = self.top.read_names(top_boundary)
        for spef in self.partitions:
            self.segments[spef] = spef.read_names(partition_boundary)
            for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
                if spef.header[key] != self.top.header[key]:
                    raise SpefError(f"{spef.path}: *{key} {spef.header[key]} differs from the top's")
        if self.top.header["DIVIDER"] != "/":
            raise SpefError(f"{self.top.path}: the hierarchy divider must be /")
        top_delimiter = self.top.header["DELIMITER"]

        # each boundary net of the top joins the port net of every partition pin on it
        self.pins = {}
        for name, net in self.segments[self.top].items():
            self.find((self.top, name))
            for words in net.conn:
                if words[0] != "*I":
                    continue
                owner, pin = split_node(words[1], top_delimiter)
                instance = self.top.name(owner)
                if instance in instances:
                    partition = instances[instance]
                    key = (partition, bus_key(pin))
                    self.pins.setdefault(key, []).append((name, words[2]))
        self.ports = {}
        for spef in self.partitions:
            for name, net in self.segments[spef].items():
                self.find((spef, name))
                for words in net.conn:
                    if words[0] == "*P":
                        key = (spef, bus_key(spef.name(words[1])))
                        self.ports[key] = (name, words[2])
        for key, top_nets in self.pins.items():
            for name, direction in top_nets:
                if key in self.ports:
                    self.union((self.top, name), (key[0], self.ports[key][0]))

        # one flat net for each joined group, named after the net of the top that the timer looks up for the driver
        groups = {}
        for segment in list(self.parent):
            groups.setdefault(self.find(segment), []).append(segment)
        self.owner = {}
        self.offset = {}
        self.junction = {}
        self.groups = []
        self.driven_twice = []
        for members in groups.values():
            if sum(self.drivers(segment) for segment in members) != 1:
                self.driven_twice.append(members)
            # as the timer picks the net of a hierarchical chain: the highest level first, then the least name
            owner = min(members, key=lambda segment: (segment[0] is not self.top, self.flat_path(segment)))
            ordered = [owner] + [segment for segment in members if segment != owner]
            highest = 0
            for segment in ordered:
                self.owner[segment] = owner
                self.offset[segment] = highest
                highest += self.highest_node(segment) + 1
            for segment in ordered:
                spef, name = segment
                if spef is self.top:
                    for words in self.segments[spef][name].conn:
                        owner_token, pin = split_node(words[1], top_delimiter)
                        if words[0] == "*I" and self.top.name(owner_token) in instances:
                            key = (instances[self.top.name(owner_token)], bus_key(pin))
                            if key not in self.junction:
                                highest += 1
                                self.junction[key] = (owner, highest)
                else:
                    for words in self.segments[spef][name].conn:
                        if words[0] == "*P":
                            key = (spef, bus_key(spef.name(words[1])))
                            if key not in self.junction:
                                highest += 1
                                self.junction[key] = (owner, highest)
            self.groups.append(ordered)

        # new name map: the top keeps its indices, each partition's follow on with its instance path in front
        self.base = {self.top: 0}
        following = self.top.highest_index
        for spef in self.partitions:
            self.base[spef] = following
            following += spef.highest_index

    def drivers(self, segment):
        """cell outputs and block inputs on one level's part of a net; partition pins are counted inside"""
        spef, name = segment
        count = 0
        for words in self.segments[spef][name].conn:
            if words[0] == "*P" and words[2] == "I" and spef is self.top:
                count += 1
            if words[0] == "*I" and words[2] == "O":
                owner, pin = split_node(words[1], spef.header["DELIMITER"])
                if spef is not self.top or spef.name(owner) not in self.instances:
                    count += 1
        return count

    def flat_path(self, segment):
        spef, name = segment
        return spef.prefixed(name)

    def highest_node(self, segment):
        spef, name = segment
        net = self.segments[spef][name]
        highest = 0
        delimiter = spef.header["DELIMITER"]
        for entry in net.caps + net.resistors:
            for token in entry[:-1]:
                owner, index = split_node(token, delimiter)
                if index is not None and index.isdigit() and spef.name(owner) == spef.name(net.name):
                    highest = max(highest, int(index))
        return highest

    def flat_name(self, segment):
        spef, name = segment
        return self.index(spef, self.segments[spef][name].name)

    def index(self, spef, token):
        if token.startswith("*"):
            return "*" + str(int(token[1:]) + self.base[spef])
        return spef.prefixed(token)

    def node(self, spef, token):
        """a node of a file as the flat file names it"""
        delimiter = spef.header["DELIMITER"]
        owner, pin = split_node(token, delimiter)
        if pin is None:
            key = (spef, bus_key(spef.name(token)))
            if spef is self.top:
                return token
            if key not in self.junction:
                raise SpefError(f"{spef.path}: port {token} is on no net")
            group, number = self.junction[key]
            return f"{self.flat_name(group)}:{number}"
        name = spef.name(owner)
        if spef is self.top and name in self.instances:
            key = (self.instances[name], bus_key(pin))
            group, number = self.junction[key]
            return f"{self.flat_name(group)}:{number}"
        segment = (spef, name)
        if pin.isdigit() and segment in self.owner:
            return f"{self.flat_name(self.owner[segment])}:{int(pin) + self.offset[segment]}"
        return f"{self.index(spef, owner)}:{pin}"

    def write(self, path):
        capacitance = {spef: spef.scale("C_UNIT", self.top) for spef in self.files}
        resistance = {spef: spef.scale("R_UNIT", self.top) for spef in self.files}

        def value(text, factor):
            return text if factor == 1.0 else f"{float(text) * factor:.6g}"

        written = 0
        with open(path, "w") as out:
            out.write('*SPEF "ieee 1481-1999"\n')
            design = self.top.header.get("DESIGN", '""')
            out.write(f"*DESIGN {design}\n")
            out.write('*DATE ""\n*VENDOR ""\n*PROGRAM "merge_spef.py"\n*VERSION "1.0"\n')
            if "DESIGN_FLOW" in self.top.header:
                out.write(f"*DESIGN_FLOW {self.top.header['DESIGN_FLOW']}\n")
            out.write("*DIVIDER /\n")
            out.write(f"*DELIMITER {self.top.header['DELIMITER']}\n")
            for key in ("BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"):
                if key in self.top.header:
                    out.write(f"*{key} {self.top.header[key]}\n")

            out.write("\n*NAME_MAP\n")
            for spef in self.files:
                for token, name in spef.names.items():
                    out.write(f"{self.index(spef, token)} {spef.prefixed(name)}\n")

            out.write("\n*PORTS\n")
            with open(self.top.path) as handle:
                section = False
                for line in handle:
                    if line.startswith("*PORTS"):
                        section = True
                    elif line.startswith("*D_NET"):
                        break
                    elif section and line.strip():
                        out.write(line)
            out.write("\n")

            # nets that lie in one level
            for spef in self.files:
                for net in spef.nets():
                    if (spef, spef.name(net.name)) in self.owner:
                        continue
                    if spef is not self.top and any(words[0] == "*P" for words in net.conn):
                        raise SpefError(f"{spef.path}: port net {spef.name(net.name)} was not read as a boundary net")
                    self.write_net(out, self.index(spef, net.name), float(net.total) * capacitance[spef],
                                   [(spef, words) for words in net.conn], [(spef, entry) for entry in net.caps],
                                   [(spef, entry) for entry in net.resistors], capacitance, resistance, value)
                    written += 1

            # boundary nets joined at the partition pins
            for ordered in self.groups:
                owner = ordered[0]
                total = 0.0
                conn = []
                caps = []
                resistors = []
                for spef, name in ordered:
                    net = self.segments[spef][name]
                    total += float(net.total) * capacitance[spef]
                    for words in net.conn:
                        if spef is self.top:
                            owner_token, pin = split_node(words[1], spef.header["DELIMITER"])
                            if words[0] == "*I" and spef.name(owner_token) in self.instances:
                                continue
                        elif words[0] == "*P":
                            continue
                        conn.append((spef, words))
                    caps.extend((spef, entry) for entry in net.caps)
                    resistors.extend((spef, entry) for entry in net.resistors)
                self.write_net(out, self.flat_name(owner), total, conn, caps, resistors, capacitance, resistance,
                               value)
                written += 1
        return written

    def write_net(self, out, name, total, conn, caps, resistors, capacitance, resistance, value):
        out.write(f"*D_NET {name} {total:.8g}\n*CONN\n")
        for spef, words in conn:
            if words[0] == "*P":
                reference = words[1]
            else:
                owner, pin = split_node(words[1], spef.header["DELIMITER"])
                reference = f"{self.index(spef, owner)}:{pin}"
            out.write(" ".join([words[0], reference] + words[2:]) + "\n")

        # ground capacitance of a node that both levels load is summed into one entry
        out.write("*CAP\n")
        grounded = {}
        coupled = []
        for spef, entry in caps:
            if len(entry) == 2:
                grounded.setdefault(self.node(spef, entry[0]), []).append((spef, entry[1]))
            else:
                coupled.append((self.node(spef, entry[0]), self.node(spef, entry[1]),
                                value(entry[2], capacitance[spef])))
        number = 0
        for node, parts in grounded.items():
            number += 1
            if len(parts) == 1:
                cap = value(parts[0][1], capacitance[parts[0][0]])
            else:
                cap = f"{sum(float(text) * capacitance[spef] for spef, text in parts):.6g}"
            out.write(f"{number} {node} {cap}\n")
        for first, second, cap in coupled:
            number += 1
            out.write(f"{number} {first} {second} {cap}\n")
        out.write("*RES\n")
        for number, (spef, entry) in enumerate(resistors, 1):
            out.write(f"{number} {self.node(spef, entry[0])} {self.node(spef, entry[1])} "
                      f"{value(entry[2], resistance[spef])}\n")
        out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="join the extracted parasitics of a top and its partitions into one flat file")
    parser.add_argument("--top", required=True, help="the top level's SPEF")
    parser.add_argument("--partitions", nargs="+", default=[], metavar="INSTANCE SPEF",
                        help="each partition's instance path and its SPEF")
    parser.add_argument("--report", help="table of the boundary nets")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top, "")
        if len(arguments.partitions) % 2:
            raise SpefError("--partitions takes pairs of instance and file")
        pairs = zip(arguments.partitions[0::2], arguments.partitions[1::2])
        partitions = [Spef(path, instance.rstrip("/") + "/") for instance, path in pairs]
        merge = Merge(top, partitions)
        merge.read()
        written = merge.write(arguments.output)
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1

    # boundary nets and the partition pins that no net of the top reaches
    segments = sum(len(ordered) for ordered in merge.groups)
    joined = sum(1 for ordered in merge.groups if len(ordered) > 1)
    nets = sum(spef.net_count for spef in merge.files)
    expected = nets - segments + len(merge.groups)
    open_pins = sorted(f"{spef.scope}{port}" for (spef, port) in merge.ports if (spef, port) not in merge.pins)
    lost_pins = sorted(f"{spef.scope}{port}" for (spef, port) in merge.pins if (spef, port) not in merge.ports)
    lines = [f"merge_spef: {nets} nets read, {joined} boundary nets joined from {segments} parts, {written} nets written",
             f"merge_spef: {len(open_pins)} partition ports with no net at the top, "
             f"{len(lost_pins)} partition pins of the top with no port net in the partition, "
             f"{len(merge.driven_twice)} boundary nets with other than one driver"]
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for name in open_pins:
                handle.write(f"open port {name}\n")
            for name in lost_pins:
                handle.write(f"pin without port net {name}\n")
            for members in merge.driven_twice:
                handle.write(f"not one driver: {' '.join(merge.flat_path(segment) for segment in members)}\n")
            for ordered in merge.groups:
                owner = ordered[0]
                parts = " ".join(f"{spef.scope or '/'}{name}" for spef, name in ordered)
                handle.write(f"joined {owner[0].prefixed(owner[1])}: {parts}\n")
    if written != expected:
        print(f"merge_spef: wrote {written} nets, expected {expected}", file=sys.stderr)
        return 1
    # a boundary net that one level's file lacks would be timed on the other level's part alone
    if open_pins or lost_pins or merge.driven_twice:
        print("merge_spef: boundary nets left unjoined, see the report", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
