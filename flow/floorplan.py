#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py   outline, macro strips and pin plan of npdfe
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys

DBU = 1000

# ---------------------------------------------------------------------------
# Technology grid
# ---------------------------------------------------------------------------

SITE_WIDTH         = 480
ROW_HEIGHT         = 3780
VERTICAL_PITCH     = 480
HORIZONTAL_PITCH   = 420
MANUFACTURING_GRID = 5

# ---------------------------------------------------------------------------
# Macro strips, west to east, and pin groups by interface
# ---------------------------------------------------------------------------

STRIP_ROLES = ["u_dly_f", "u_dly_u", "u_coef"]
SOUTH_BANK  = 0
NORTH_BANK  = 1

WEST_MIDDLE_PINS = ["rst_n", "test_mode", "scan_en"]
WEST_INPUT_PINS  = ["in_valid", "in_ready"] + [f"in_data[{i}]" for i in range(12)]
EAST_PINS        = ["out_valid", "out_ready"] + [f"out_data[{i}]" for i in range(16)]
NORTH_PINS       = (["hclk", "hresetn", "hsel", "hwrite", "hready", "hreadyout", "hresp"]
                    + [f"htrans[{i}]" for i in range(2)]
                    + [f"hsize[{i}]" for i in range(3)]
                    + [f"haddr[{i}]" for i in range(12)]
                    + [f"hwdata[{i}]" for i in range(32)]
                    + [f"hrdata[{i}]" for i in range(32)])
CLK_DOMAIN_CHAINS = 7


def to_dbu(value):
    return int(round(value * DBU))


def to_um(value):
    return value / DBU


def snap_up(value, step, origin=0):
    return origin + math.ceil((value - origin) / step) * step


def snap_down(value, step, origin=0):
    return origin + math.floor((value - origin) / step) * step


def snap_near(value, step, origin=0):
    return origin + round((value - origin) / step) * step


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "width": 0, "height": 0}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = to_dbu(float(words[1]))
                    masters[name]["height"] = to_dbu(float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist_instances(path, top, masters):
    """Leaf instances below the top module as (master, name), for masters in the LEF."""
    modules = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    current = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if header:
                current = modules.setdefault(header.group(1), [])
                continue
            if re.match(r"^\s*endmodule\b", line):
                current = None
                continue
            match = pattern.match(line) if current is not None else None
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                current.append((match.group(1), match.group(2).lstrip("\\")))
    if top not in modules:
        sys.exit(f"floorplan.py: module {top} not found in {path}")

    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, name in modules[module]:
            if master in masters:
                leaves.append((master, prefix + name))
            elif master in modules:
                stack.append((master, prefix + name + "."))
            else:
                sys.exit(f"floorplan.py: {name} is a {master}, which neither the LEF "
                         "nor the netlist defines")
    return leaves


def scan_twin(master, masters):
    if not master.startswith("sg13g2_df"):
        return None
    twin = "sg13g2_s" + master[len("sg13g2_"):]
    return twin if twin in masters else None


# ---------------------------------------------------------------------------
# Pin spreading
# ---------------------------------------------------------------------------

def spread(wanted, low, high, pitch, step, origin):
    """Places pins near their wanted positions, at least pitch apart, on tracks."""
    low = snap_up(low, step, origin)
    high = snap_down(high, step, origin)
    places = []
    for name, position in sorted(wanted, key=lambda item: item[1]):
        place = max(snap_near(position, step, origin), low)
        if places:
            place = max(place, places[-1][1] + pitch)
        places.append([name, place])
    limit = high
    for entry in reversed(places):
        entry[1] = min(entry[1], limit)
        limit = entry[1] - pitch
    if places[0][1] < low:
        sys.exit(f"floorplan.py: {len(places)} pins do not fit between "
                 f"{to_um(low):.2f} and {to_um(high):.2f} um")
    return places


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan of npdfe")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, required=True,
                        help="area added by the clock tree and repair, as a share")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--macro-gap", type=float, required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--window-gap", type=float, required=True,
                        help="space between the north strip and the AHB pins")
    parser.add_argument("--die-height", type=float, default=0.0,
                        help="frozen outline height; 0 derives it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    instances = read_netlist_instances(args.netlist, args.top, masters)

    # cell and macro area
    cell_area = 0
    macro_area = 0
    scan_area = 0
    flops = 0
    macros = {}
    for master, name in instances:
        lef = masters[master]
        area = lef["width"] * lef["height"]
        if lef["class"] == "BLOCK":
            macro_area += area
            macros[name] = master
            continue
        cell_area += area
        twin = scan_twin(master, masters)
        if twin:
            flops += 1
            scan_area += masters[twin]["width"] * masters[twin]["height"] - area

    # macro roles
    placed = {}
    for bank in (SOUTH_BANK, NORTH_BANK):
        for role in STRIP_ROLES:
            prefix = f"{role}{bank}"
            found = [name for name in macros
                     if name == prefix or re.match(rf"^{prefix}[./]", name)]
            if len(found) != 1:
                sys.exit(f"floorplan.py: {len(found)} macros match {prefix}")
            placed[prefix] = macros[found[0]]
    if len(macros) != len(placed):
        sys.exit(f"floorplan.py: {len(macros) - len(placed)} macros have no strip place")

    # outline
    um2 = DBU * DBU
    final_cells = (cell_area + scan_area) * (1 + args.growth)
    core_area = (final_cells + macro_area) / args.utilization
    margin = to_dbu(args.margin)
    core_llx = snap_up(margin, VERTICAL_PITCH)
    core_lly = snap_up(margin, ROW_HEIGHT)
    if args.die_height > 0:
        die_height = to_dbu(args.die_height)
    else:
        # (aspect H - 2 x0) (H - 2 y0) = core area
        a = args.aspect
        b = -(2 * core_lly * a + 2 * core_llx)
        c = 4 * core_llx * core_lly - core_area
        die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        die_height = snap_up(die_height, 2 * HORIZONTAL_PITCH)
    die_width = round(die_height * args.aspect)
    if die_width % MANUFACTURING_GRID:
        sys.exit("floorplan.py: die width is off the manufacturing grid")
    rows = (die_height - core_lly - margin) // ROW_HEIGHT
    sites = (die_width - core_llx - margin) // SITE_WIDTH
    core_urx = core_llx + sites * SITE_WIDTH
    core_ury = core_lly + rows * ROW_HEIGHT
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    utilization = (final_cells + macro_area) / (core_width * core_height)

    # macro strips
    gap = snap_up(to_dbu(args.macro_gap), VERTICAL_PITCH)
    macro_lines = []
    strip_end = {}
    for bank in (SOUTH_BANK, NORTH_BANK):
        x = core_llx
        for role in STRIP_ROLES:
            master = placed[f"{role}{bank}"]
            width = masters[master]["width"]
            height = masters[master]["height"]
            if bank == SOUTH_BANK:
                y, orient = core_lly, "MX"
            else:
                y, orient = core_ury - height, "R0"
            macro_lines.append((f"{role}{bank}", master, x, y, orient, width, height))
            x += width + gap
        strip_end[bank] = x - gap
        if strip_end[bank] > core_urx:
            sys.exit(f"floorplan.py: strip {bank} is {to_um(strip_end[bank] - core_urx):.1f} um "
                     "wider than the core")
    south_top = max(line[3] + line[6] for line in macro_lines if line[4] == "MX")
    north_bottom = min(line[3] for line in macro_lines if line[4] == "R0")
    band_low, band_high = south_top, north_bottom

    # pins
    pitch = snap_up(to_dbu(args.pin_pitch), HORIZONTAL_PITCH)
    middle = (core_lly + core_ury) // 2
    clk_y = snap_near(middle, HORIZONTAL_PITCH)
    west = []
    chain_pitch = (band_high - band_low) / (CLK_DOMAIN_CHAINS + 1)
    for chain in range(CLK_DOMAIN_CHAINS):
        centre = band_low + (chain + 0.5) * chain_pitch
        west.append((f"scan_in[{chain}]", centre - pitch))
        west.append((f"scan_out[{chain}]", centre + pitch))
    hclk_chain = band_low + (CLK_DOMAIN_CHAINS + 0.5) * chain_pitch
    west.append((f"scan_in[{CLK_DOMAIN_CHAINS}]", hclk_chain - pitch))
    west.append((f"scan_out[{CLK_DOMAIN_CHAINS}]", hclk_chain + pitch))
    for index, name in enumerate(WEST_MIDDLE_PINS):
        west.append((name, clk_y - (index + 2) * pitch))
    for index, name in enumerate(WEST_INPUT_PINS):
        west.append((name, clk_y + (index + 2) * pitch))
    west.append(("clk", clk_y))
    west_places = spread(west, band_low + pitch, band_high - pitch, pitch, HORIZONTAL_PITCH, 0)
    if dict(west_places)["clk"] != clk_y:
        sys.exit("floorplan.py: clk was pushed off the middle of the west edge")

    east = [(name, clk_y + (index - len(EAST_PINS) // 2) * pitch)
            for index, name in enumerate(EAST_PINS)]
    east_places = spread(east, core_lly + pitch, core_ury - pitch, pitch, HORIZONTAL_PITCH, 0)

    window_low = strip_end[NORTH_BANK] + to_dbu(args.window_gap)
    window_high = core_urx - to_dbu(args.window_gap) // 2
    north_pitch = snap_up(to_dbu(args.pin_pitch), VERTICAL_PITCH)
    window = window_high - window_low
    if window < len(NORTH_PINS) * north_pitch:
        sys.exit(f"floorplan.py: the north-east window is {to_um(window):.1f} um, "
                 f"{len(NORTH_PINS)} pins need {to_um(len(NORTH_PINS) * north_pitch):.1f} um")
    step = window / len(NORTH_PINS)
    north = [(name, window_low + (index + 0.5) * step) for index, name in enumerate(NORTH_PINS)]
    north_places = spread(north, window_low, window_high, north_pitch, VERTICAL_PITCH, 0)

    # derivation
    report = [
        "Outline derivation",
        f"  synthesized cells        {len(instances) - len(macros):8d}",
        f"  synthesized cell area    {cell_area / um2:12.0f} um2",
        f"  flops swapped for scan   {flops:8d}   +{scan_area / um2:.0f} um2",
        f"  tree and repair growth   {args.growth * 100:8.1f} %",
        f"  final cell area          {final_cells / um2:12.0f} um2",
        f"  macro area ({len(macros)} macros)    {macro_area / um2:12.0f} um2",
        f"  target utilization       {args.utilization * 100:8.1f} %",
        f"  core area needed         {core_area / um2:12.0f} um2",
        f"  die                      {to_um(die_width):.2f} x {to_um(die_height):.2f} um "
        f"(aspect {die_width / die_height:.3f})",
        f"  core                     {to_um(core_width):.2f} x {to_um(core_height):.2f} um "
        f"({rows} rows of {sites} sites)",
        f"  utilization estimate     {utilization * 100:8.1f} %",
        f"  band between strips      {to_um(band_high - band_low):.2f} um",
        f"  north-east pin window    {to_um(window):.2f} um for {len(NORTH_PINS)} pins",
    ]
    print("\n".join(report))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")

    # Tcl fragment
    lines = ["# generated by flow/floorplan.py", ""]
    lines += [f"# {line}" for line in report]
    lines += ["",
              f"set ::floorplan_die   {{0 0 {to_um(die_width):.3f} {to_um(die_height):.3f}}}",
              f"set ::floorplan_core  {{{to_um(core_llx):.3f} {to_um(core_lly):.3f} "
              f"{to_um(core_urx):.3f} {to_um(core_ury):.3f}}}",
              f"set ::floorplan_band  {{{to_um(band_low):.3f} {to_um(band_high):.3f}}}",
              f"set ::floorplan_clk_y {to_um(clk_y):.3f}",
              f"set ::floorplan_utilization {utilization:.4f}",
              "",
              "initialize_floorplan -site CoreSite -die_area $::floorplan_die "
              "-core_area $::floorplan_core",
              ""]
    for role, master, x, y, orient, _, _ in macro_lines:
        lines.append(f"place_strip_macro {role:<9} {master} "
                     f"{to_um(x):9.3f} {to_um(y):9.3f} {orient}")
    lines.append("")
    for name, y in west_places:
        lines.append(f"place_edge_pin west  {name:<12} {to_um(y):.3f}")
    for name, y in east_places:
        lines.append(f"place_edge_pin east  {name:<12} {to_um(y):.3f}")
    for name, x in north_places:
        lines.append(f"place_edge_pin north {name:<12} {to_um(x):.3f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
