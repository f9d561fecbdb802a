#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# first_routes_map.py   where the shortest global routes exceed the tracks
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

GRID_LINE = re.compile(r"^(\S+) ([HV]) (\d+) (\d+) (-?[\d.]+) (-?[\d.]+)$")
SEGMENT = re.compile(r"^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$")
DIRECTIONS = {"H": "horizontal", "V": "vertical"}


def fail(message):
    sys.exit("first_routes_map: " + message)


def read_grid(path):
    grid = {}
    layers = collections.defaultdict(set)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = GRID_LINE.match(line.strip())
            if not match:
                fail("%s line %d cannot be read" % (path, number))
            layer, direction, x, y, capacity, use = match.groups()
            grid[(layer, int(x), int(y))] = (float(capacity), float(use))
            layers[direction].add(layer)
    if not grid:
        fail("%s is empty" % path)
    return grid, layers


def read_outline(path):
    die = gcell = None
    macros = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "DIE":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "GCELL":
                gcell = (float(fields[1]), int(fields[2]))
            elif fields[0] == "MACRO":
                macros[fields[1]] = tuple(float(value) for value in fields[2:6])
    if die is None or gcell is None or not macros:
        fail("%s lacks the outline, the gcell size or the macros" % path)
    return die, gcell, macros


def read_crossings(path, gcell_dbu):
    """Nets that cross each gcell edge, from the planar segments of each net."""
    crossings = collections.defaultdict(list)
    net = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line in ("(", ")") or not line:
                continue
            match = SEGMENT.match(line)
            if not match:
                if " " in line:
                    fail("%s: cannot read %r" % (path, line))
                net = line
                continue
            x1, y1, layer1, x2, y2, layer2 = match.groups()
            if layer1 != layer2:
                continue
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2 and x1 != x2:
                low, high = sorted((x1, x2))
                for column in range(low // gcell_dbu, high // gcell_dbu):
                    crossings[("H", column, y1 // gcell_dbu)].append(net)
            elif x1 == x2 and y1 != y2:
                low, high = sorted((y1, y2))
                for row in range(low // gcell_dbu, high // gcell_dbu):
                    crossings[("V", x1 // gcell_dbu, row)].append(net)
    if not crossings:
        fail("%s holds no routes" % path)
    return crossings


def read_terminals(path):
    """Terminals of each net, and the output net of each instance."""
    terminals = {}
    outputs = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            terminals[fields[0]] = []
            for field in fields[1:]:
                parts = field.rsplit(":", 3)
                if len(parts) != 4:
                    fail("%s: cannot read the terminal %r" % (path, field))
                pin, master, kind, direction = parts
                instance = pin.rsplit("/", 1)[0]
                terminals[fields[0]].append((pin, master, kind, direction))
                if direction == "O":
                    outputs[instance] = fields[0]
    return terminals, outputs


def unit_of(pin):
    unit = pin.split(".")[0]
    if unit.startswith("u_dly"):
        return "delay-line wrappers (read registers, comparison)"
    if unit.startswith("u_coef"):
        return "coefficient wrappers (read registers, comparison)"
    return unit


def net_class(name, terminals, outputs):
    """The macro inputs that a net feeds, through buffers and hold cells,
    or else the unit of its cells."""
    if name.startswith("clknet"):
        return "clock tree"
    seen = {name}
    level = [name]
    for _ in range(8):
        pins = [term for net in level for term in terminals.get(net, [])]
        macro_pins = [pin.rsplit("/", 1) for pin, _, kind, _ in pins if kind == "BLOCK"]
        if macro_pins:
            kinds = {"delay-line" if macro.startswith("u_dly") else "coefficient" for macro, _ in macro_pins}
            memory = kinds.pop() if len(kinds) == 1 else "delay-line and coefficient"
            if any("BIST" in pin for _, pin in macro_pins):
                return "%s memories, BIST inputs" % memory
            if any("DOUT" in pin for _, pin in macro_pins):
                return "%s memories, read data" % memory
            return "%s memories, functional inputs" % memory
        units = collections.Counter(unit_of(pin) for pin, _, _, _ in pins if "." in pin.rsplit("/", 1)[0])
        if units:
            return units.most_common(1)[0][0]
        following = []
        for pin, master, _, direction in pins:
            instance = pin.rsplit("/", 1)[0]
            if direction == "I" and re.match(r".*_(buf|inv|dlygate)", master):
                net = outputs.get(instance)
                if net and net not in seen:
                    seen.add(net)
                    following.append(net)
        if not following:
            break
        level = following
    return "top level (ports, ties, repair)"


def region_of(x, y, die, gcell, macros, reach):
    """Region of a point, with the macro whose pin edge it faces."""
    for name, (x0, y0, x1, y1) in sorted(macros.items()):
        if not x0 <= x <= x1:
            continue
        south = y0 < die[1] / 2
        edge = y1 if south else y0
        depth = y - edge if south else edge - y
        strip = "bottom strip" if south else "top strip"
        if abs(depth) < gcell and int(y // gcell) == int(edge // gcell):
            return strip, "pin row", name
        if 0 <= depth <= reach:
            return strip, "mouth", name
        if depth < 0:
            return "elsewhere", "over a macro", name
    bottom = max(box[3] for box in macros.values() if box[1] < die[1] / 2)
    top = min(box[1] for box in macros.values() if box[1] > die[1] / 2)
    if bottom <= y <= top:
        return "band between the strips", "", ""
    return "elsewhere", "beside a strip", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of grt_first_routes.tcl")
    parser.add_argument("--reach", type=float, default=60.0,
                        help="depth in um in front of a macro's pin edge counted as its mouth")
    args = parser.parse_args()

    free, layers = read_grid(args.folder + "/free.txt")
    free_raw, _ = read_grid(args.folder + "/free_raw.txt")
    demand, _ = read_grid(args.folder + "/demand.txt")
    if set(free) != set(demand) or set(free) != set(free_raw):
        fail("the grids of free tracks and demand differ in size")
    die, (gcell, gcell_dbu), macros = read_outline(args.folder + "/outline.txt")
    crossings = read_crossings(args.folder + "/segments.txt", gcell_dbu)
    terminals, outputs = read_terminals(args.folder + "/terminals.txt")

    # Overflow of each gcell edge, over the layers of its direction
    def room(grid, names, x, y):
        return sum(grid[(name, x, y)][0] - grid[(name, x, y)][1] for name in names)

    edges = {}
    beyond = 0
    for x, y in sorted({(x, y) for _, x, y in free}):
        for direction, names in layers.items():
            wanted = sum(demand[(name, x, y)][1] for name in names)
            if wanted > room(free, names, x, y):
                edges[(direction, x, y)] = wanted - room(free, names, x, y)
            beyond += max(0, wanted - room(free_raw, names, x, y))
    short = sum(1 for direction, x, y in edges
                if sum(demand[(name, x, y)][1] for name in layers[direction]) > room(free_raw, layers[direction], x, y))
    print("OVERFLOW %d tracks on %d gcell edges, %d edges short of tracks" % (sum(edges.values()), len(edges), short))
    print("WITHOUT ADJUSTMENTS %d tracks on %d gcell edges" % (beyond, short))

    regions = collections.Counter()
    mouths = collections.Counter()
    classes = collections.Counter()
    for (direction, x, y), over in edges.items():
        if direction == "H":
            point = ((x + 1) * gcell, (y + 0.5) * gcell)
        else:
            point = ((x + 0.5) * gcell, (y + 1) * gcell)
        region, part, macro = region_of(point[0], point[1], die, gcell, macros, args.reach)
        regions[(region, part, direction)] += over
        if macro and region != "elsewhere":
            mouths[(macro, direction)] += over
        nets = crossings.get((direction, x, y), [])
        for net in nets:
            classes[net_class(net, terminals, outputs)] += over / len(nets)

    for direction in sorted(layers):
        part = sum(over for (_, _, edge_direction), over in regions.items() if edge_direction == direction)
        print("DIRECTION %-10s %-16s %5d" % (DIRECTIONS[direction], "+".join(sorted(layers[direction])), part))
    for (region, part, direction), over in sorted(regions.items()):
        print("REGION %-24s %-14s %-10s %5d" % (region, part, DIRECTIONS[direction], over))
    for (macro, direction), over in sorted(mouths.items()):
        print("MACRO %-18s %-10s %5d" % (macro, DIRECTIONS[direction], over))
    for name, over in classes.most_common(12):
        print("NETS %-52s %6.0f" % (name, over))


if __name__ == "__main__":
    main()
