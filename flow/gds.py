#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py   GDS of the routed block with cell and macro layouts
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layout of cells or macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Reader settings
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Every path is made absolute: the technology's own paths count from the
    # folder of the DEF, and a missed LEF only loses its vias with a warning.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.map_file = os.path.abspath(args.map_file)
    lefdef.read_lef_with_def = False
    # Cells and macros stay empty here and take their layout from the GDS
    # files below, so no LEF abstract ends up in the stream.
    lefdef.macro_resolution_mode = 2

    # Routed block
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell and macro layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(os.path.abspath(path), merge)

    # Cells that the block does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    # Completeness
    empty = sorted(name for name in used
                   if layout.cell(name) is not None and layout.cell(name).is_empty()
                   and not name.startswith("VIA_"))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
