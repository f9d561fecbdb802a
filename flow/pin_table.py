#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py   pin plan tables of the integration notes
# ---------------------------------------------------------------------------
"""Write the block's signal and supply pins, read from a routed DEF, into
the generated blocks of a reStructuredText document."""

import argparse
import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------

def read_pins(path):
    """Die box and {pin: {direction, use, shapes}}, shapes as (layer, x1, y1, x2, y2) in um."""
    with open(path) as text:
        design = text.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", design, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", design, re.M | re.S)
    if not section:
        sys.exit(f"pin_table: {path} has no PINS section")

    pins = {}
    for entry in section.group(1).split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            sys.exit(f"pin_table: pin {head.group(1)} is unplaced or not in orientation N")
        x0, y0 = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (x0 + int(x1)) / units, (y0 + int(y1)) / units,
                           (x0 + int(x2)) / units, (y0 + int(y2)) / units))
        pins[head.group(1)] = {
            "direction": re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower(),
            "use": re.search(r"\+ USE (\w+)", entry).group(1).lower(),
            "shapes": shapes,
        }
    return die, pins


def edge_of(shape, die):
    """The die edge that a shape touches, and its centre along that edge."""
    _, x1, y1, x2, y2 = shape
    touching = {"west": x1 <= die[0], "east": x2 >= die[2],
                "south": y1 <= die[1], "north": y2 >= die[3]}
    edges = [edge for edge, touches in touching.items() if touches]
    if len(edges) != 1:
        return None, None
    along = (y1 + y2) / 2 if edges[0] in ("west", "east") else (x1 + x2) / 2
    return edges[0], along


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def pitch_text(steps):
    low, high = min(steps), max(steps)
    return f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"


def signal_rows(die, pins):
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: signal pin {name} has {len(pin['shapes'])} shapes")
        edge, along = edge_of(pin["shapes"][0], die)
        if edge is None:
            sys.exit(f"pin_table: signal pin {name} is not on exactly one die edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bus = buses.setdefault(base, {"bits": {}, "edges": set(), "layers": set(),
                                      "direction": pin["direction"]})
        bus["bits"][bit] = along
        bus["edges"].add(edge)
        bus["layers"].add(pin["shapes"][0][0])

    rows = []
    for base, bus in buses.items():
        if len(bus["edges"]) != 1 or len(bus["layers"]) != 1:
            sys.exit(f"pin_table: the bits of {base} lie on several edges or layers")
        bits = sorted(bus["bits"])
        edge = bus["edges"].pop()
        if bits == [None]:
            label, first, last, pitch = base, bus["bits"][None], None, "--"
        else:
            label = f"{base}[{bits[-1]}:{bits[0]}]"
            first, last = bus["bits"][bits[0]], bus["bits"][bits[-1]]
            places = sorted(bus["bits"].values())
            pitch = pitch_text([b - a for a, b in zip(places, places[1:])])
        rows.append((EDGE_ORDER.index(edge), min(bus["bits"].values()), edge, label,
                     bus["direction"], bus["layers"].pop(), f"{first:.2f}",
                     "--" if last is None else f"{last:.2f}", pitch))
    rows.sort()
    return table(["Edge", "Port", "Direction", "Layer", "Bit 0 (um)", "Top bit (um)", "Pitch (um)"],
                 [row[2:] for row in rows])


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
        if len(layers) != 1 or len(widths) != 1:
            sys.exit(f"pin_table: supply pin {name} mixes layers or widths")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        low = min(shape[2] for shape in pin["shapes"])
        high = max(shape[4] for shape in pin["shapes"])
        rows.append((name, layers.pop(), str(len(centres)), f"{widths.pop():.2f}",
                     f"{centres[0]:.2f} to {centres[-1]:.2f}",
                     pitch_text([b - a for a, b in zip(centres, centres[1:])]),
                     f"{low:.2f} to {high:.2f}"))
    return table(["Net", "Layer", "Straps", "Width (um)", "x of centres (um)", "Pitch (um)",
                  "y extent (um)"], rows)


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

def replace_block(text, name, lines):
    begin = f".. begin generated {name}\n"
    end = f".. end generated {name}\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f"pin_table: the document needs one '{begin.strip()}' and one '{end.strip()}'")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    return head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    with open(args.doc) as document:
        text = document.read()
    text = replace_block(text, "signal pins", signal_rows(die, pins))
    text = replace_block(text, "supply pins", supply_rows(pins))
    with open(args.doc, "w") as document:
        document.write(text)
    print(f"pin_table: {len(pins)} pins of {args.def_file} written into {args.doc}")


if __name__ == "__main__":
    main()
