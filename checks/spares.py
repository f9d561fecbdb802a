#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares.py   spare cells of a layout against their placement
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import Counter

# Master and count of each spare type in one island
SPARE_TYPES = {
    "flop":  ("sg13g2_sdfrbp_1", 1),
    "inv":   ("sg13g2_inv_2",    2),
    "buf":   ("sg13g2_buf_2",    1),
    "nand2": ("sg13g2_nand2_1",  2),
    "nor2":  ("sg13g2_nor2_1",   2),
    "aoi21": ("sg13g2_a21oi_1",  1),
    "oai21": ("sg13g2_o21ai_1",  1),
    "xor2":  ("sg13g2_xor2_1",   1),
    "mux2":  ("sg13g2_mux2_1",   1),
    "tielo": ("sg13g2_tielo",    4),
    "tiehi": ("sg13g2_tiehi",    1),
}
SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_LOADS  = 8
PASSING    = re.compile(r"sg13g2_(buf|inv|dlygate)")


def fail(message):
    print(f"OWN FAIL spares {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Class, size, signal inputs and outputs of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": (0.0, 0.0), "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] in ("INPUT", "OUTPUT"):
                    masters[name][words[1].lower() + "s"].add(pin)
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["inputs"].discard(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin is None and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif pin is None and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Components with master, status and place, and the pins of each net."""
    components = {}
    nets = {}
    dbu = 1000
    section = None
    body = []
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                body.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(body).replace(";", " ;").split()
                body = []
                part = {"master": words[2], "status": None, "place": None, "orient": None}
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"):
                        part["status"] = word
                        if word != "UNPLACED":
                            part["place"] = (int(words[index + 2]), int(words[index + 3]))
                            part["orient"] = words[index + 5]
                components[words[1]] = part
                continue

            if words[0] != "-":
                continue
            # Connections stand ahead of the routing.
            header = [line.strip()]
            ended = line.rstrip().endswith(";")
            while not ended:
                line = next(lines)
                stripped = line.strip()
                ended = stripped.endswith(";")
                if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                    break
                header.append(stripped)
            while not ended:
                ended = next(lines).rstrip().endswith(";")
            head = " ".join(header).split(" + ", 1)[0]
            nets[words[1]] = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                              if not re.match(r"-?\d+$", instance)]
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return {"path": path, "dbu": dbu, "components": components, "nets": nets,
            "pin_net": {pin: net for net, pins in nets.items() for pin in pins}}


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


# ---------------------------------------------------------------------------
# Wiring of one layout
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = design["pin_net"]
        self.name = os.path.basename(design["path"])

    def microns(self, place):
        if place is None:
            return "nowhere"
        return f"({place[0] / self.design['dbu']:.2f}, {place[1] / self.design['dbu']:.2f})"

    def master(self, instance):
        return self.masters[self.components[instance]["master"]]

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or pin in self.master(instance)["outputs"]:
                found.append((instance, pin))
        return found

    def clock_root(self, net):
        """The port above a clock pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            master = self.components[instance]["master"]
            if master.startswith("sg13g2_tie"):
                return f"tie net {net}"
            if "lgcp" in master:
                net = self.pin_net.get((instance, "CLK"))
            elif PASSING.match(master):
                net = self.pin_net.get((instance, "A"))
            else:
                return f"{master} {instance}"
            if net is None:
                return f"open input of {instance}"
        return "a loop"

    def tie_driver(self, instance, pin):
        """The spare tie cell that alone drives a pin, or the fault."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, "open"
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return None, f"on {net} with {len(drivers)} drivers"
        driver, _pin = drivers[0]
        if driver == "PIN" or not SPARE_NAME.match(driver) or SPARE_NAME.match(driver).group(2) != "tielo":
            return None, f"on {net}, driven by {driver}"
        return driver, None

    def wiring_faults(self, spares, used, clocks):
        faults = []
        domains = {}
        for name in sorted(spares - used):
            kind = SPARE_NAME.match(name).group(2)
            master = self.master(name)
            if kind == "tielo":
                net = self.pin_net.get((name, "L_LO"))
                loads = [pin for pin in self.nets.get(net, []) if pin != (name, "L_LO")]
                strangers = [f"{instance}/{pin}" for instance, pin in loads
                             if instance == "PIN" or not instance.startswith("spare")
                             or pin not in self.master(instance)["inputs"] or pin == "CLK"]
                if strangers:
                    faults.append(f"{name} drives {strangers[0]}, not a spare input")
                if len(loads) > TIE_LOADS:
                    faults.append(f"{name} drives {len(loads)} pins, more than {TIE_LOADS}")
                continue

            for pin in sorted(master["inputs"]):
                if kind == "flop" and pin == "CLK":
                    net = self.pin_net.get((name, pin))
                    root = self.clock_root(net) if net else "open"
                    domains[name] = root
                    if root not in clocks:
                        faults.append(f"{name}/CLK not on a clock: {root}")
                    continue
                _driver, fault = self.tie_driver(name, pin)
                if fault:
                    faults.append(f"{name}/{pin} {fault}")
            for pin in sorted(master["outputs"]):
                net = self.pin_net.get((name, pin))
                others = [other for other in self.nets.get(net, []) if other != (name, pin)] if net else []
                if others:
                    faults.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]} on {net}")
        return faults, domains


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against the placed layout")
    parser.add_argument("--placed", required=True, help="DEF in which the spares were inserted")
    parser.add_argument("--final", required=True, help="DEF to judge")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", nargs="*", default=[],
                        help="spares that a metal-only ECO may rewire, names or glob patterns")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    arguments = parser.parse_args()

    for path in [arguments.placed, arguments.final] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    masters = read_lef(arguments.lef)
    if not masters:
        fail("no masters in the LEF files")
    placed = Layout(read_def(arguments.placed), masters)
    final = Layout(read_def(arguments.final), masters)
    for layout in (placed, final):
        unknown = sorted({part["master"] for part in layout.components.values()} - set(masters))
        if unknown:
            fail(f"masters of {layout.name} without a LEF: {' '.join(unknown[:5])}")

    before = {name for name in placed.components if name.startswith("spare")}
    after = {name for name in final.components if name.startswith("spare")}
    if not before:
        fail(f"no spare cells in {arguments.placed}")
    if not after:
        fail(f"no spare cells in {arguments.final}")
    faults = []

    # Names, masters and islands
    islands = {}
    for layout, names in ((placed, before), (final, after)):
        for name in sorted(names):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in SPARE_TYPES:
                faults.append(f"{name} in {layout.name} is outside the naming scheme")
                continue
            wanted = SPARE_TYPES[match.group(2)][0]
            master = layout.components[name]["master"]
            if layout is placed and master != wanted:
                faults.append(f"{name} is a {master}, wanted {wanted}")
            if layout.components[name]["status"] != "FIXED":
                faults.append(f"{name} is {layout.components[name]['status']} in {layout.name}, wanted FIXED")
            if layout is placed:
                islands.setdefault(match.group(1), Counter())[match.group(2)] += 1
    for island, count in sorted(islands.items()):
        short = [f"{count[kind]} {kind}" for kind, (_, wanted) in SPARE_TYPES.items() if count[kind] != wanted]
        if short:
            faults.append(f"island {island} holds {', '.join(short)}, against the contract's mix")
    before = {name for name in before if SPARE_NAME.match(name)}
    after = {name for name in after if SPARE_NAME.match(name)}

    # Spares that an ECO may use
    used = set()
    for pattern in arguments.used:
        matched = {name for name in before if fnmatch.fnmatchcase(name, pattern)}
        if not matched:
            faults.append(f"--used {pattern} names no spare")
        used |= matched

    # Set, master and place against the placed layout
    for name in sorted(before - after):
        faults.append(f"{name} removed")
    for name in sorted(after - before):
        faults.append(f"{name} added")
    common = before & after
    for name in sorted(common):
        old = placed.components[name]
        new = final.components[name]
        if new["master"] != old["master"]:
            faults.append(f"{name} resized from {old['master']} to {new['master']}")
        if new["place"] != old["place"]:
            faults.append(f"{name} moved from {placed.microns(old['place'])} to {final.microns(new['place'])} um")
        if new["orient"] != old["orient"]:
            faults.append(f"{name} turned from {old['orient']} to {new['orient']}")

    # Wiring in both layouts
    placed_faults, placed_domains = placed.wiring_faults(before, set(), arguments.clocks)
    final_faults, final_domains = final.wiring_faults(common, used, arguments.clocks)
    faults += [f"{fault} in {placed.name}" for fault in placed_faults]
    faults += [f"{fault} in {final.name}" for fault in final_faults]
    for name in sorted(common - used):
        kind = SPARE_NAME.match(name).group(2)
        if kind in ("tielo", "tiehi"):
            continue
        if kind == "flop" and placed_domains.get(name) != final_domains.get(name):
            faults.append(f"{name} clocked from {final_domains.get(name)}, from {placed_domains.get(name)} "
                          f"in {placed.name}")
        for pin in sorted(masters[final.components[name]["master"]]["inputs"] - {"CLK"}):
            old, _ = placed.tie_driver(name, pin)
            new, _ = final.tie_driver(name, pin)
            if old and new and old != new:
                faults.append(f"{name}/{pin} tied by {new} in {final.name}, by {old} in {placed.name}")

    # Area against the standard cells, counted as the utilization check does
    def area(part):
        width, height = masters[part["master"]]["size"]
        return width * height

    def is_standard(part):
        kind = masters[part["master"]]["class"] or ""
        return kind not in ("BLOCK", "CORE SPACER", "CORE WELLTAP") and not kind.startswith("ENDCAP")

    standard = sum(area(part) for part in final.components.values() if is_standard(part))
    print(f"Spare cells of {arguments.final} (sha256 {digest(arguments.final)}) "
          f"against {arguments.placed} (sha256 {digest(arguments.placed)})")
    print(f"  {'type':<6} {'master':<16} {'count':>6} {'used':>5} {'area um2':>10}")
    total_count = 0
    total_area = 0.0
    for kind, (master, _) in SPARE_TYPES.items():
        names = [name for name in after if SPARE_NAME.match(name).group(2) == kind]
        kind_area = sum(area(final.components[name]) for name in names)
        total_count += len(names)
        total_area += kind_area
        print(f"  {kind:<6} {master:<16} {len(names):>6} {len(used & set(names)):>5} {kind_area:>10,.1f}")
    share = 100.0 * total_area / standard if standard else 0.0
    print(f"  {'all':<6} {'':<16} {total_count:>6} {len(used):>5} {total_area:>10,.1f}")
    domains = Counter(root for name, root in final_domains.items())
    print(f"  {len(islands)} islands; spare flops on " +
          ", ".join(f"{root} {count}" for root, count in sorted(domains.items())))
    print(f"  standard cells without fill, decap, tap and macros: {standard:,.0f} um2, "
          f"spares {share:.2f} %")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more")

    summary = (f"{len(islands)} islands, {total_count} cells, {total_area:,.0f} um2, {share:.2f} % of "
               f"the standard-cell area, {final.name} against {placed.name}")
    if used:
        summary += f", {len(used)} free to rewire"
    if faults:
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''}; {summary}")
    print(f"OWN PASS spares {summary}")


if __name__ == "__main__":
    main()
