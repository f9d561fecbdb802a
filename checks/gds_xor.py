#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_xor.py   mask layers changed between two GDS files
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layer families of a metal-only change
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
FILL_PURPOSES = {"filler", "nofill"}

# Pin, label and text datatypes of these families are held identical,
# because they carry the block's ports, which the chip connects to and which
# a fix inside the block never moves.
PORT_PURPOSES = {"pin", "label", "text"}

# Boundary datatypes outline cells and the block rather than wires, so they
# are held identical with the base layers.
BOUNDARY_PURPOSE = "boundary"

# Classes that a metal-only change may alter
CHANGING = {"metal", "via", "fill"}

# GDS property in which the DEF reader stores each instance's name
INSTANCE_NAME = 1

SHOWN = 20

report_path = None


def fail(message):
    verdict = f"OWN FAIL gds_xor {message}"
    print(verdict)
    if report_path:
        with open(report_path, "w") as stream:
            stream.write(verdict + "\n")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def counted(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# ---------------------------------------------------------------------------
# Layer table of the kit
# ---------------------------------------------------------------------------

def read_layer_table(path):
    """Name, family and purpose of every layer and datatype in a .lyp file."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    table = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)\s*$", entry.findtext("source") or "")
        if not name or not match or "." not in name:
            continue
        family, purpose = name.split(".", 1)
        table[(int(match.group(1)), int(match.group(2)))] = (name, family, purpose)
    drawn = {family for _name, family, purpose in table.values() if purpose == "drawing"}
    absent = [family for family in METALS + VIAS if family not in drawn]
    if absent:
        fail(f"the layer table {path} has no drawing layer for {', '.join(absent)}")
    return table


def classify(family, purpose):
    if family not in METALS and family not in VIAS:
        return "base"
    if purpose in PORT_PURPOSES:
        return "port"
    if purpose == BOUNDARY_PURPOSE:
        return "base"
    if purpose in FILL_PURPOSES:
        return "fill"

    # Every other datatype of these families follows the wires
    return "metal" if family in METALS else "via"


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

class Side:
    """One GDS file with its top cell and the layers used under it."""

    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        if not os.path.isfile(path):
            fail(f"{label} {path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {label} {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            fail(f"{label} {path} has no top cell {top_name}")
        self.digest = digest(path)
        self.cells = {self.top.cell_index()} | set(self.top.called_cells())

        # Layers that hold shapes or texts under the top cell
        self.layers = {}
        for index in self.layout.layer_indexes():
            if not self.top.begin_shapes_rec(index).at_end():
                info = self.layout.get_info(index)
                self.layers[(info.layer, info.datatype)] = index

    def index(self, key):
        return self.layers.get(key)

    def placed_masters(self, frozen):
        """Child cells of the top that hold shapes on a frozen layer, or none at all."""
        # A cell with metal and via shapes alone is one of the router's vias,
        # which a metal-only change may add or remove, so its instances are
        # left to the XOR.
        layers = [self.layers[key] for key in frozen if key in self.layers]
        placed = set()
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            if cell.is_empty() or any(not cell.begin_shapes_rec(layer).at_end() for layer in layers):
                placed.add(cell.name)
        return placed

    def placements(self, placed):
        """Named and unnamed instances of placed masters in the top cell."""
        named = {}
        unnamed = Counter()
        duplicates = []
        for instance in self.top.each_inst():
            master = instance.cell.name
            if master not in placed:
                continue
            where = self.describe(instance)
            name = instance.property(INSTANCE_NAME)
            if name is None:
                unnamed[(master, where)] += 1
            elif name in named:
                duplicates.append(str(name))
            else:
                named[str(name)] = (master, where)
        return named, unnamed, duplicates

    @staticmethod
    def describe(instance):
        trans = instance.dcplx_trans
        text = f"({um(trans.disp.x)}, {um(trans.disp.y)}) {'m' if trans.is_mirror() else 'r'}{trans.angle:g}"
        if abs(trans.mag - 1.0) > 1e-9:
            text += f" x{trans.mag:g}"
        if instance.is_regular_array():
            text += (f" array {instance.na}x{instance.nb} step ({um(instance.da.x)}, {um(instance.da.y)})"
                     f" ({um(instance.db.x)}, {um(instance.db.y)})")
        return text

    def own_texts(self, keys):
        """Texts of each cell under the top, kept in the cell that holds them."""
        # Texts are compared in their own cells rather than flattened, because
        # flattening the 2.2 million labels of the block took 40 s a file.
        # Where the cells are placed is the instance check's part.
        found = {}
        for index in self.cells:
            cell = self.layout.cell(index)
            for key in keys:
                layer = self.layers.get(key)
                if layer is None:
                    continue
                for shape in cell.shapes(layer).each(db.Shapes.STexts):
                    text = shape.text
                    found.setdefault(key, Counter())[(cell.name, text.string, str(text.trans))] += 1
        return found


# ---------------------------------------------------------------------------
# XOR
# ---------------------------------------------------------------------------

def xor_layers(base, new, keys, threads, tile_um):
    """Merged XOR of every layer on the flattened top cells, tile by tile."""
    processor = db.TilingProcessor()
    processor.frame = base.top.dbbox() + new.top.dbbox()
    processor.dbu = base.layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    outputs = {}
    for number, key in enumerate(keys):
        for prefix, side in (("a", base), ("b", new)):
            layer = side.index(key)
            source = side.top.begin_shapes_rec(layer) if layer is not None else db.Region()
            processor.input(f"{prefix}{number}", source)
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.execute("gds_xor")

    # Tiles cut the differences at their edges, so they are merged again.
    return {key: region.merged() for key, region in outputs.items()}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Mask layers changed between two GDS files")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=100.0)
    arguments = parser.parse_args()

    # A report of an earlier run must never stand for this one.
    global report_path
    report_path = arguments.report
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    if os.path.exists(report_path):
        os.remove(report_path)

    # Inputs
    begin = time.time()
    table = read_layer_table(arguments.layers)
    base = Side("base", arguments.base, arguments.top)
    new = Side("new", arguments.new, arguments.top)
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        fail(f"database units differ: {base.layout.dbu} um in the base, {new.layout.dbu} um in the new file")
    read_seconds = time.time() - begin

    # Classes
    keys = sorted(set(base.layers) | set(new.layers))
    unknown = [f"{key[0]}/{key[1]}" for key in keys if key not in table]
    if unknown:
        fail(f"layers outside the kit's table cannot be classified: {' '.join(unknown)}")
    classes = {key: classify(*table[key][1:]) for key in keys}
    frozen = [key for key in keys if classes[key] not in CHANGING]

    # Instances of placed cells
    begin = time.time()
    placed = base.placed_masters(frozen) | new.placed_masters(frozen)
    old_named, old_unnamed, old_duplicates = base.placements(placed)
    new_named, new_unnamed, new_duplicates = new.placements(placed)
    changes = []
    for name in sorted(old_named.keys() - new_named.keys()):
        changes.append(("removed", old_named[name][0], f"{name} {old_named[name][0]} at {old_named[name][1]}"))
    for name in sorted(new_named.keys() - old_named.keys()):
        changes.append(("added", new_named[name][0], f"{name} {new_named[name][0]} at {new_named[name][1]}"))
    for name in sorted(old_named.keys() & new_named.keys()):
        old_master, old_where = old_named[name]
        new_master, new_where = new_named[name]
        if old_master != new_master:
            changes.append(("resized", new_master, f"{name} from {old_master} to {new_master}"))
        if old_where != new_where:
            changes.append(("moved", new_master, f"{name} {new_master} from {old_where} to {new_where}"))
    for (master, where), count in sorted((old_unnamed - new_unnamed).items()):
        changes.append(("removed", master, f"{count} unnamed {master} at {where}"))
    for (master, where), count in sorted((new_unnamed - old_unnamed).items()):
        changes.append(("added", master, f"{count} unnamed {master} at {where}"))
    for label, duplicates in (("base", old_duplicates), ("new", new_duplicates)):
        for name in duplicates:
            changes.append(("named twice", "", f"{name} in the {label} file"))
    instance_seconds = time.time() - begin

    # Layers
    begin = time.time()
    try:
        differences = xor_layers(base, new, keys, arguments.threads, arguments.tile_um)
    except RuntimeError as error:
        fail(f"XOR stopped: {str(error).splitlines()[0]}")
    old_texts = base.own_texts(keys)
    new_texts = new.own_texts(keys)
    xor_seconds = time.time() - begin

    rows = []
    area_unit = base.layout.dbu ** 2
    for key in keys:
        region = differences[key]
        texts = Counter(old_texts.get(key, Counter()))
        texts.subtract(new_texts.get(key, Counter()))
        text_count = sum(abs(count) for count in texts.values())
        if region.is_empty() and text_count == 0:
            continue
        rows.append((table[key][0], f"{key[0]}/{key[1]}", classes[key], region.count(),
                     region.area() * area_unit, text_count))

    # Report
    lines = [f"Mask layers of {arguments.new} (sha256 {new.digest}) against {arguments.base} "
             f"(sha256 {base.digest}), top cell {arguments.top}",
             f"  {len(keys)} layers compared, {len(frozen)} of them frozen; read {read_seconds:.1f} s, "
             f"instances {instance_seconds:.1f} s, XOR {xor_seconds:.1f} s on {arguments.threads} threads "
             f"in {um(arguments.tile_um)} um tiles",
             f"  placed cells in the top: {len(old_named) + sum(old_unnamed.values()):,} in the base, "
             f"{len(new_named) + sum(new_unnamed.values()):,} in the new file", ""]
    if rows:
        lines.append(f"  {'Layer':<20} {'GDS':<8} {'Class':<6} {'Polygons':>9} {'Area um2':>12} {'Texts':>6}")
        for name, number, kind, count, area, text_count in rows:
            lines.append(f"  {name:<20} {number:<8} {kind:<6} {count:>9,} {area:>12,.3f} {text_count:>6,}")
    else:
        lines.append("  no layer differs")
    report_lines = list(lines)
    if changes:
        kinds = {}
        for kind, master, _text in changes:
            kinds.setdefault(kind, Counter())[master] += 1
        summary = [""]
        for kind, masters in kinds.items():
            counts = ", ".join(f"{master} {count}" for master, count in masters.most_common() if master)
            summary.append(f"  instances {kind}: {sum(masters.values())}" + (f" ({counts})" if counts else ""))
        details = [f"  {kind}: {text}" for kind, _master, text in changes]
        lines += summary + details[:SHOWN]
        if len(details) > SHOWN:
            lines.append(f"  ... {len(details) - SHOWN} more in {arguments.report}")
        report_lines += summary + details

    # Verdict
    faults = []
    frozen_rows = [row[0] for row in rows if row[2] not in CHANGING]
    if frozen_rows:
        verb = "differs" if len(frozen_rows) == 1 else "differ"
        faults.append(f"{counted(len(frozen_rows), 'frozen layer')} {verb} ({', '.join(frozen_rows)})")
    tally = Counter(kind for kind, _master, _text in changes)
    if tally:
        faults.append("instances " + ", ".join(f"{kind} {count}" for kind, count in sorted(tally.items())))
    changed = [row[0] for row in rows if row[2] in CHANGING]
    masks = f"{counted(len(changed), 'metal, via or fill layer')} changed"
    if changed:
        masks += f" ({', '.join(changed)})"
    if faults:
        verdict = f"OWN FAIL gds_xor {'; '.join(faults)}; {masks}"
    elif changed:
        verdict = f"OWN PASS gds_xor metal-only change, {masks}"
    else:
        verdict = "OWN PASS gds_xor no layer and no placed cell differs"
    lines += ["", verdict]
    report_lines += ["", verdict]

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report_lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
