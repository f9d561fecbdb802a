#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_xor_cases.py   altered GDS copies for the mask-layer check
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

METAL2 = (10, 0)
METAL3_PIN = (30, 2)
METAL3_TEXT = (30, 25)
METAL3_FILL = (30, 22)
GATE_POLY = (5, 0)

# Outside the kit's layer table
STRANGER = (255, 0)

CELL_PREFIX = "sg13g2_"
FILL_PREFIX = "sg13g2_fill"
MOVE_UM = 4.8
INSTANCE_NAME = 1


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_xor_cases: {path} has no cell {top_name}")
    return layout, top


def write(layout, path):
    layout.write(path)
    print(f"wrote {path}")


def layer(layout, key):
    return layout.layer(key[0], key[1])


def free_box(layout, top, keys, width, height):
    """A box inside the block that no shape of the given layers touches."""
    block = top.dbbox()
    step = 25.0
    y = block.bottom + 2 * step
    while y < block.top - 2 * step:
        x = block.left + 2 * step
        while x < block.right - 2 * step:
            box = db.DBox(x, y, x + width, y + height)
            search = box.enlarged(1.0, 1.0).to_itype(layout.dbu)
            if all(top.begin_shapes_rec_touching(layer(layout, key), search).at_end() for key in keys):
                return box
            x += step
        y += step
    sys.exit("gds_xor_cases: no free place found")


def main():
    parser = argparse.ArgumentParser(description="Altered GDS copies for the mask-layer check")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    names = {}

    def output(name):
        return os.path.join(arguments.out, name)

    # Unchanged copy
    layout, top = read(arguments.gds, arguments.top)
    write(layout, output("same.gds"))

    # One logic cell moved east
    layout, top = read(arguments.gds, arguments.top)
    poly = layer(layout, GATE_POLY)
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        name = instance.property(INSTANCE_NAME)
        if name is None or not cell.name.startswith(CELL_PREFIX) or cell.name.startswith(FILL_PREFIX):
            continue
        if cell.begin_shapes_rec(poly).at_end():
            continue
        if chosen is None or str(name) < str(chosen.property(INSTANCE_NAME)):
            chosen = instance
    if chosen is None:
        sys.exit("gds_xor_cases: no standard cell with a gate in the top cell")
    names["MOVED"] = str(chosen.property(INSTANCE_NAME))
    chosen.dcplx_trans = db.DCplxTrans(MOVE_UM, 0.0) * chosen.dcplx_trans
    write(layout, output("moved.gds"))

    # A wire added on Metal2
    layout, top = read(arguments.gds, arguments.top)
    box = free_box(layout, top, [METAL2], 0.2, 6.0)
    top.shapes(layer(layout, METAL2)).insert(box)
    write(layout, output("metal2.gds"))

    # A via added, and a fill shape on a datatype that the base lacks
    layout, top = read(arguments.gds, arguments.top)
    via = next((top.layout().cell(index) for index in top.each_child_cell()
                if top.layout().cell(index).name.startswith("VIA_Via1")), None)
    if via is None:
        sys.exit("gds_xor_cases: no Via1 cell in the top cell")
    spot = free_box(layout, top, [(8, 0), METAL2, (19, 0)], 1.0, 1.0).center()
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(spot.x, spot.y)))
    fill = free_box(layout, top, [(30, 0)], 2.0, 2.0)
    top.shapes(layer(layout, METAL3_FILL)).insert(fill)
    write(layout, output("wiring.gds"))

    # One block pin moved north
    layout, top = read(arguments.gds, arguments.top)
    pins = top.shapes(layer(layout, METAL3_PIN))
    if pins.is_empty():
        sys.exit("gds_xor_cases: no Metal3 pin in the top cell")
    shape = next(iter(pins.each()))
    shape.transform(db.DTrans(0.0, 1.0))
    write(layout, output("pin.gds"))

    # One port label renamed
    layout, top = read(arguments.gds, arguments.top)
    labels = top.shapes(layer(layout, METAL3_TEXT))
    shape = next((shape for shape in labels.each() if shape.is_text()), None)
    if shape is None:
        sys.exit("gds_xor_cases: no Metal3 label in the top cell")
    shape.text_string = shape.text_string + "_renamed"
    write(layout, output("label.gds"))

    # A layer that the kit does not name
    layout, top = read(arguments.gds, arguments.top)
    top.shapes(layer(layout, STRANGER)).insert(free_box(layout, top, [], 1.0, 1.0))
    names["STRANGER"] = f"{STRANGER[0]}/{STRANGER[1]}"
    write(layout, output("stranger.gds"))

    # Top cell renamed
    layout, top = read(arguments.gds, arguments.top)
    top.name = arguments.top + "_renamed"
    write(layout, output("renamed.gds"))

    # Not a GDS file
    with open(output("text.gds"), "w") as stream:
        stream.write("not a stream file\n")

    with open(output("names.sh"), "w") as stream:
        for key, value in names.items():
            stream.write(f"{key}='{value}'\n")


if __name__ == "__main__":
    main()
