# ---------------------------------------------------------------------------
# spares_picture.py   outlines of the spare islands for a layout picture
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import struct


def png_size(path):
    with open(path, "rb") as image:
        header = image.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"spares_picture: {path} is not a PNG file")
    return struct.unpack(">II", header[16:24])


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = png_size(args.png)
    scale = min(width / (die[2] - die[0]), height / (die[3] - die[1]))

    sizes = cell_sizes(args.lef)
    islands = {}
    with open(args.spares) as listing:
        for row in csv.DictReader(listing, delimiter="\t"):
            cell_width, cell_height = sizes[row["master"]]
            x0, y0 = float(row["x_um"]), float(row["y_um"])
            box = islands.setdefault(row["island"], [x0, y0, x0 + cell_width, y0 + cell_height])
            box[0] = min(box[0], x0)
            box[1] = min(box[1], y0)
            box[2] = max(box[2], x0 + cell_width)
            box[3] = max(box[3], y0 + cell_height)
    if not islands:
        raise SystemExit(f"spares_picture: no spare cells in {args.spares}")

    # One ImageMagick draw primitive a line; the picture's y runs downwards
    for island in sorted(islands):
        x0, y0, x1, y1 = islands[island]
        left = (x0 - args.margin - die[0]) * scale
        right = (x1 + args.margin - die[0]) * scale
        top = height - (y1 + args.margin - die[1]) * scale
        bottom = height - (y0 - args.margin - die[1]) * scale
        print(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")


if __name__ == "__main__":
    main()
