import argparse
import re


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    """Lines before the NETS section, each net's entry by name in order, and the lines after it."""
    head = []
    tail = []
    entries = {}
    order = []
    part = head
    current = None
    with open(path) as source:
        for line in source:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = entries
                continue
            if part is tail:
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                tail.append(line)
                part = tail
                continue
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"{path}: cannot read the NETS line {line.strip()!r}")
                current = unescape(match.group(1))
                entries[current] = []
                order.append(current)
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    if part is not tail:
        raise SystemExit(f"{path}: no complete NETS section")
    return head, entries, order, tail


def wiring(lines):
    """An entry's wires alone, without its connections."""
    text = "".join(lines)
    position = text.find("+ ROUTED")
    return text[position:] if position >= 0 else ""


def wire_length(lines, units):
    """Length of an entry's wires in um, from the points of each path."""
    length = 0
    for path in re.split(r"\+ ROUTED|\bNEW\b", wiring(lines)):
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous else (int(x), int(y))
            if previous:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length / units


parser = argparse.ArgumentParser(description="the touched nets' new wiring in the edited layout, and the nets whose wires moved")
parser.add_argument("--edited", required=True, help="DEF with the patch's connections and the touched nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets alone")
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--touched", required=True)
parser.add_argument("--free", required=True, help="the touched nets and the held nets that the routing released")
parser.add_argument("--report", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

touched = [line.strip() for line in open(args.touched) if line.strip()]
free = [line.strip() for line in open(args.free) if line.strip()]
released = [name for name in free if name not in touched]
head, entries, order, tail = read_nets(args.edited)
_, routed, _, _ = read_nets(args.routed)
for name in free:
    if name not in routed:
        raise SystemExit(f"{args.routed}: net {name} is missing")
    entries[name] = routed[name]
with open(args.output, "w") as sink:
    sink.writelines(head)
    for name in order:
        sink.writelines(entries[name])
    sink.writelines(tail)

# every net against the released layout
_, start, _, _ = read_nets(args.start)
moved = [name for name in order if name in start and name not in touched and wiring(entries[name]) != wiring(start[name])]
rerouted = [name for name in moved if name in released]
moved = [name for name in moved if name not in released]
added = [name for name in order if name not in start]
gone = [name for name in start if name not in entries]
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(head)).group(1))
before = sum(wire_length(start[name], units) for name in touched if name in start)
length = sum(wire_length(entries[name], units) for name in touched)
with open(args.report, "w") as report:
    report.write(f"touched nets routed: {len(touched)}\n")
    report.write(f"new nets: {len(added)}\n")
    report.write(f"nets gone: {len(gone)}\n")
    report.write(f"held nets released to the router: {len(released)}\n")
    report.write(f"released nets that the router rerouted: {len(rerouted)}\n")
    for name in rerouted:
        report.write(f"  {name}\n")
    report.write(f"other untouched nets whose wires differ from the released layout: {len(moved)}\n")
    for name in moved:
        report.write(f"  {name}\n")
    report.write(f"wire of the touched nets: {before:.1f} um in the released layout, {length:.1f} um after, "
                 f"{length - before:+.1f} um\n")
    for name in touched:
        report.write(f"  {name}\n")
print(f"splice: {len(touched)} touched nets routed ({len(added)} new), {len(rerouted)} of {len(released)} released nets "
      f"rerouted, {len(moved)} other nets differ from the released layout; touched nets' wire {before:.1f} um before and "
      f"{length:.1f} um after ({length - before:+.1f} um)")
if moved:
    raise SystemExit(f"splice: {len(moved)} held nets moved, see {args.report}")
