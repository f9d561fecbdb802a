#!/usr/bin/env python3
"""overflow_map.py   where the gcell edges over capacity lie

Reads the congestion report that grt_overflow.tcl writes and the macro
lines of its log, and prints the overflow by region of the floorplan (the
mouths of the two macro strips and the band between them), by tile of a
16 x 10 map and by the unit of the nets that cross each edge.  An entry
that it cannot read stops it with an error.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*\n")
MACRO = re.compile(r"^MACRO (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", re.M)
DIE = re.compile(r"^DIE ([\d.]+) ([\d.]+)$", re.M)


def unit(net):
    name = net[4:] if net.startswith("net:") else net
    if name.startswith("clk"):
        return "clock tree"
    if "." in name:
        return name.split(".")[0]
    return "top level (buffered or port nets)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--reach", type=float, default=60.0,
                        help="depth in um beyond a strip's macros counted as its mouth")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit("overflow_map: %d entries, %d read" % (text.count("violation type:"), len(entries)))
    log = open(args.log).read()
    die = DIE.findall(log)
    if len(die) != 1:
        sys.exit("overflow_map: %d die lines in the log, 1 expected" % len(die))
    args.die = tuple(float(size) for size in die[0])
    macros = MACRO.findall(log)
    if len(macros) != 6:
        sys.exit("overflow_map: %d macros in the log, 6 expected" % len(macros))
    bottom = max(float(m[4]) for m in macros if float(m[2]) < args.die[1] / 2)
    top = min(float(m[2]) for m in macros if float(m[2]) > args.die[1] / 2)

    regions = collections.Counter()
    tiles = collections.Counter()
    units = collections.Counter()
    total = 0
    for direction, srcs, _cap, _use, over, x0, y0, x1, y1 in entries:
        over = int(over)
        total += over
        y = (float(y0) + float(y1)) / 2
        x = (float(x0) + float(x1)) / 2
        if y < bottom + args.reach:
            region = "bottom strip mouth"
        elif y > top - args.reach:
            region = "top strip mouth"
        else:
            region = "band between the strips"
        regions[(region, direction.lower())] += over
        tiles[(int(x // (args.die[0] / 16)), int(y // (args.die[1] / 10)))] += over
        for net in srcs.split():
            units[unit(net)] += 1

    print("OVERFLOW %d tracks on %d gcell edges" % (total, len(entries)))
    for (region, direction), over in sorted(regions.items()):
        print("REGION %-24s %-10s %3d" % (region, direction, over))
    for (col, row), over in sorted(tiles.items(), key=lambda item: -item[1])[:8]:
        print("TILE x %4.0f-%4.0f um y %4.0f-%4.0f um %3d" % (
            col * args.die[0] / 16, (col + 1) * args.die[0] / 16,
            row * args.die[1] / 10, (row + 1) * args.die[1] / 10, over))
    for name, count in units.most_common(8):
        print("NETS %-36s %4d crossings of an edge over capacity" % (name, count))


if __name__ == "__main__":
    main()
