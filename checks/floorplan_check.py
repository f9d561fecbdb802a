#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_check.py   placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

STRIP_ROLES = ["u_dly_f", "u_dly_u", "u_coef"]
SOUTH_ORIENTS = {"MX", "FS"}
NORTH_ORIENTS = {"R0", "N"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    routing_layers = []
    sites = {}
    for path in paths:
        name = None
        layer = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif words[0] == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing_layers.append(layer)
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, routing_layers, sites


def statements(lines):
    """Joins DEF lines into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "tracks": {}, "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "special_layers": set(), "routed_layers": set()}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "TRACKS":
                    design["tracks"][(words[1], words[-2])] = (int(words[2]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line.strip())
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace(";", " ;").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            design["components"][name] = {"master": master, "place": place}
        elif section == "PINS":
            name = words[1]
            layer = None
            rect = None
            place = None
            for index, word in enumerate(words):
                if word == "LAYER" and layer is None:
                    layer = words[index + 1]
                    numbers = [int(v) for v in words[index + 3:index + 9] if re.match(r"-?\d+$", v)]
                    rect = numbers[:4]
                if word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]), int(words[index + 3]))
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            design["pins"][name] = {"layer": layer, "rect": rect, "place": place, "use": use,
                                    "direction": direction}
        elif section == "BLOCKAGES":
            numbers = [int(v) for v in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
            partial = "PARTIAL" in words
            design["blockages"].append({"rect": tuple(numbers[:4]), "partial": partial,
                                        "placement": "PLACEMENT" in words})
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["special_layers"].add(words[index + 1])
        elif section == "NETS":
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][name] = [(inst, pin) for inst, pin in connections
                                    if not re.match(r"-?\d+$", inst) and inst != "*"]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["routed_layers"].add(words[index + 1])


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Check:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, what, fault):
        if condition:
            self.passed.append(what)
        else:
            self.faults.append(f"{what}: {fault}")
        return condition


def macro_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    x, y, orient, _ = component["place"]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def port_base(name):
    return name.split("[")[0]


def wanted_edge(port):
    base = port_base(port)
    if base in ("clk", "rst_n", "test_mode") or base.startswith("in_") or base.startswith("scan_"):
        return "west"
    if base.startswith("out_"):
        return "east"
    if base.startswith("h"):
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed npdfe")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization-band", nargs=2, type=float, required=True)
    parser.add_argument("--halo", nargs=2, type=float, required=True)
    parser.add_argument("--hold-room", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hclk-chain", type=int, required=True)
    parser.add_argument("--max-routing-layer", required=True)
    args = parser.parse_args()

    masters, routing_layers, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design.get("dbu")
    check = Check()
    if dbu is None or "die" not in design or not design["components"] or not design["nets"]:
        sys.exit(f"floorplan_check: {args.def_file} holds no placed design")
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"floorplan_check: masters missing from the LEF files: {' '.join(unknown[:5])}")

    # core and utilization
    rows = design["rows"]
    check.expect(rows, "rows", "the DEF has no rows")
    if not rows:
        report(check)
    unknown_sites = sorted({r[2] for r in rows} - set(sites))
    if unknown_sites:
        sys.exit(f"floorplan_check: sites missing from the LEF files: {' '.join(unknown_sites)}")
    row_height = round(max(sites[r[2]][1] for r in rows) * dbu)
    core = [min(int(r[3]) for r in rows), min(int(r[4]) for r in rows),
            max(int(r[3]) + int(r[7]) * int(r[11]) for r in rows),
            max(int(r[4]) for r in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in components.items():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            macros[name] = component
        elif master["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    low, high = args.utilization_band
    check.expect(low <= utilization <= high, f"utilization {utilization * 100:.1f} %",
                 f"outside {low * 100:.0f} to {high * 100:.0f} %")

    # die outline
    die = design["die"]
    die_w, die_h = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    check.expect(abs(die_w / die_h - 1.5) < 0.002, f"outline {die_w:.2f} x {die_h:.2f} um",
                 "not a 3:2 rectangle with the long edges north and south")

    # macro strips
    strips = {0: [], 1: []}
    for bank in (0, 1):
        for role in STRIP_ROLES:
            found = [name for name in macros if re.match(rf"^{role}{bank}([./]|$)", name)]
            if not check.expect(len(found) == 1, f"macro {role}{bank}", f"{len(found)} instances match"):
                continue
            component = macros[found[0]]
            if not check.expect(component["place"] is not None, f"macro {role}{bank} placed", "unplaced"):
                continue
            box = macro_box(component, masters, dbu)
            orient = component["place"][2]
            if bank == 0:
                check.expect(orient in SOUTH_ORIENTS, f"{role}{bank} orientation {orient}",
                             "the south strip needs MX, pins facing north")
                check.expect(box[1] == core[1], f"{role}{bank} on the south core edge",
                             f"bottom at {box[1] / dbu:.2f} um, core at {core[1] / dbu:.2f} um")
            else:
                check.expect(orient in NORTH_ORIENTS, f"{role}{bank} orientation {orient}",
                             "the north strip needs R0, pins facing south")
                check.expect(box[3] == core[3], f"{role}{bank} on the north core edge",
                             f"top at {box[3] / dbu:.2f} um, core at {core[3] / dbu:.2f} um")
            check.expect(component["place"][3] == "FIXED", f"{role}{bank} fixed", "not fixed")
            strips[bank].append((box[0], role, box))
    for bank in (0, 1):
        order = [role for _, role, _ in sorted(strips[bank])]
        check.expect(order == STRIP_ROLES, f"strip {bank} order",
                     f"west to east {order}, wanted {STRIP_ROLES}")
    boxes = [macro_box(c, masters, dbu) for c in macros.values() if c["place"]]
    for index, box in enumerate(boxes):
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check.expect(inside, f"macro {index} inside the core", "it crosses the core edge")
        for other in boxes[index + 1:]:
            check.expect(not overlaps(box, other), "macros apart", "two macros overlap")

    # keep-outs
    halo_x, halo_y = round(args.halo[0] * dbu), round(args.halo[1] * dbu)
    for name, component in macros.items():
        box = macro_box(component, masters, dbu)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        crowded = [r for r in rows if overlaps(keep_out, (int(r[3]), int(r[4]),
                                                          int(r[3]) + int(r[7]) * int(r[11]),
                                                          int(r[4]) + row_height))]
        check.expect(not crowded, f"halo of {name}", f"{len(crowded)} rows inside the halo")
        south = component["place"][2] in SOUTH_ORIENTS
        edge_y = box[3] + halo_y if south else box[1] - halo_y
        room = [b for b in design["blockages"] if b["placement"] and b["partial"]
                and b["rect"][0] <= box[0] and b["rect"][2] >= box[2]
                and (b["rect"][1] == edge_y if south else b["rect"][3] == edge_y)
                and abs(b["rect"][3] - b["rect"][1] - round(args.hold_room * dbu)) <= 1]
        check.expect(room, f"hold-buffer room in front of {name}", "no partial blockage at its pins")

    # pins
    north_strip_end = max((b[2] for _, _, b in strips[1]), default=core[2])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "TopMetal1", f"supply pin {name}",
                         f"on {pin['layer']}, wanted TopMetal1")
            continue
        edge = wanted_edge(name)
        if not check.expect(edge is not None and pin["place"], f"port {name}", "no edge or no place"):
            continue
        x, y = pin["place"]
        sides = {"west": x - die[0], "east": die[2] - x, "north": die[3] - y, "south": y - die[1]}
        side = min(sides, key=sides.get)
        check.expect(side == edge, f"port {name} edge", f"on the {side} edge, wanted {edge}")
        if edge == "north":
            check.expect(x > north_strip_end, f"port {name} window",
                         "not in the north-east window beyond the north strip")
        if edge == "west":
            west_band = (max(b[3] for _, _, b in strips[0]), min(b[1] for _, _, b in strips[1]))
            check.expect(west_band[0] < y < west_band[1], f"port {name} band",
                         "beside a macro strip rather than the band")
        check.expect(pin["layer"] in routing_layers[:routing_layers.index(args.max_routing_layer) + 1],
                     f"port {name} layer", f"on {pin['layer']}")
        axis, position = ("Y", y) if edge in ("west", "east") else ("X", x)
        start, step = design["tracks"].get((axis, pin["layer"]), (None, None))
        check.expect(step and (position - start) % step == 0, f"port {name} on a track",
                     f"{axis} {position / dbu:.3f} um is off the {pin['layer']} tracks")

    # routing layers
    allowed = set(routing_layers[:routing_layers.index(args.max_routing_layer) + 1])
    check.expect(routing_layers.index(args.max_routing_layer) <= routing_layers.index("Metal5"),
                 f"flow's top signal layer {args.max_routing_layer}", "above Metal5")
    check.expect(design["routed_layers"] <= allowed, "signal wires at Metal5 and below",
                 f"wires on {sorted(design['routed_layers'] - allowed)}")
    check.expect("TopMetal2" not in design["special_layers"], "no grid on TopMetal2",
                 "TopMetal2 is left to the chip")

    check_scan(design, check, args.chains, args.hclk_chain)
    report(check)


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def check_scan(design, check, chain_count, hclk_chain):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def driver(net):
        for inst, pin in loads[net]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
                continue
            name = master(inst)
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO", "Q_N"):
                return inst, pin
            if name.startswith("RM_") and "DOUT" in pin:
                return inst, pin
        return None

    def clock_port(net):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            name = master(inst)
            if "lgcp" in name:
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", name):
                net = pin_net.get((inst, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    # clock gate test enables, through buffers and pairs of inverters
    for inst, component in components.items():
        if "lgcp" not in component["master"]:
            continue
        net = pin_net.get((inst, "SCE"))
        source = None
        inverted = False
        for _ in range(32):
            found = driver(net) if net else None
            if found is None:
                break
            if found[0] == "PIN":
                source = found[1]
                break
            name = master(found[0])
            if name.startswith("sg13g2_inv"):
                inverted = not inverted
            elif not name.startswith("sg13g2_buf"):
                break
            net = pin_net.get((found[0], "A"))
        check.expect(source == "test_mode" and not inverted, f"clock gate {inst} test enable",
                     f"from {'inverted ' if inverted else ''}{source or 'another signal'}, "
                     "wanted test_mode")

    scan_flops = {inst for inst, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    check.expect(scan_flops, "scan flops", "none in the design")
    domain = {inst: clock_port(pin_net.get((inst, "CLK"))) if pin_net.get((inst, "CLK")) else None
              for inst in scan_flops}
    seen = {}
    for chain in range(chain_count):
        wanted = "hclk" if chain == hclk_chain else "clk"
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        for _ in range(len(scan_flops) + 1):
            if net is None:
                break
            frontier = [net]
            next_flop = None
            visited = set()
            while frontier and next_flop is None:
                current = frontier.pop(0)
                visited.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        ended = True
                    elif inst in scan_flops and pin == "SCD":
                        if next_flop is not None:
                            check.expect(False, f"chain {chain} at {current}",
                                         f"{next_flop} and {inst} take the same scan data")
                        next_flop = inst
                    elif re.match(r"sg13g2_(buf|dlygate|inv)", master(inst)) and pin == "A":
                        out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                        if out and out not in visited:
                            frontier.append(out)
            if next_flop is None:
                break
            if next_flop in seen or next_flop in order:
                check.expect(False, f"chain {chain}", f"{next_flop} is stitched twice")
                break
            order.append(next_flop)
            net = pin_net.get((next_flop, "Q"))
        if not check.expect(ended and order, f"chain {chain}",
                            f"no path from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        for inst in order:
            seen[inst] = chain
        domains = {domain[inst] for inst in order}
        check.expect(domains == {wanted}, f"chain {chain} domain",
                     f"clocked by {sorted(str(d) for d in domains)}, wanted {wanted}")
        last = order[-1]
        data = pin_net.get((last, "D"))
        source = driver(data) if data else None
        first_stage = False
        if source is not None and source[0] != "PIN":
            if source[0] in scan_flops and domain.get(source[0]) != domain[last]:
                first_stage = True
            if master(source[0]).startswith("sg13g2_tie"):
                first_stage = True
        check.expect(not first_stage, f"chain {chain} end",
                     f"ends on {last}, the first stage of a synchronizer")
        check.passed.append(f"chain {chain}: {len(order)} flops on {wanted}")

    # Spare flops are held in reset with their scan inputs tied, so they are
    # left out of the chains and known by their names alone.
    spare_flops = {inst for inst in scan_flops if inst.startswith("spare")}
    chained = sorted(spare_flops & set(seen))
    check.expect(not chained, "spare flops off the chains",
                 f"{len(chained)} on a chain, such as {chained[0] if chained else ''}")
    check.passed.append(f"spare flops: {len(spare_flops)}, left out of the count of chained flops")
    missing = scan_flops - set(seen) - spare_flops
    check.expect(not missing, "every scan flop on a chain",
                 f"{len(missing)} are on none, such as {sorted(missing)[:3]}")


def report(check):
    for line in check.passed:
        if line.startswith(("chain ", "spare flops")) and ":" in line or line.startswith(("utilization", "outline")):
            print(f"pass  {line}")
    for line in check.faults:
        print(f"FAIL  {line}")
    print(f"floorplan_check: {len(check.passed)} passed, {len(check.faults)} failed")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
