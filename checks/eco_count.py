#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_count.py   ECO changes and hold-cell share against their limits
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

CLASSES = ["root clock-gate enables", "SRAM inputs", "reset paths", "other"]


def fail(message):
    print(f"OWN FAIL eco_count {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Class, size, input and output pins of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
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
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["inputs"].discard(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin is None and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif pin is None and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return masters


def sequential_cells(paths):
    """Names of the Liberty cells that hold a flip-flop or a latch."""
    found = set()
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk):
                found.add(name)
    return found


def read_def(path):
    """Components with master and place, and nets with pins and use."""
    components = {}
    nets = {}
    section = None
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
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
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                        place = (words[index + 2], words[index + 3], words[index + 5])
                components[words[1]] = {"master": words[2], "place": place}
            elif words[0] == "-":
                # Connections and use stand ahead of the routing.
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
                text = " ".join(header)
                head = text.split(" + ", 1)
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                use = re.search(r"\+ USE (\w+)", text)
                nets[words[1]] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


# ---------------------------------------------------------------------------
# Classes of the fixes
# ---------------------------------------------------------------------------

def endpoint_class(instance, pin, macros):
    if instance.startswith("u_cg_"):
        return CLASSES[0]
    if instance in macros:
        return CLASSES[1]
    if pin == "RESET_B" or instance.startswith("u_rst_"):
        return CLASSES[2]
    return CLASSES[3]


def fix_class(name, loads_of, passing, macros):
    """Class of the first pins beyond buffers, inverters and new cells that a changed cell drives."""
    reached = set()
    queue = [name]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads_of.get(current, []):
            if instance in passing:
                queue.append(instance)
            else:
                reached.add(endpoint_class(instance, pin, macros))
    for kind in CLASSES:
        if kind in reached:
            return kind
    return CLASSES[3]


def read_hold_ends(path, macros):
    """Worst slack and count of the ends in a list of scene, slack and pin."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ends = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3:
                slack = float(words[1])
                ends[words[2]] = min(slack, ends.get(words[2], slack))
    by_class = {kind: {} for kind in CLASSES}
    for end, slack in ends.items():
        instance, _, pin = end.rpartition("/")
        by_class[endpoint_class(instance, pin, macros)][end] = slack
    return by_class


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--consumer", required=True, help="DEF of the consumer layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--fill", nargs="+", default=[], help="fill masters, glob patterns")
    parser.add_argument("--hold-names", nargs="+", default=[], help="hold cell names, glob patterns")
    parser.add_argument("--hold-masters", nargs="+", default=[], help="hold cell masters, glob patterns")
    parser.add_argument("--hold-before", required=True, help="hold ends near the limit before the ECO")
    parser.add_argument("--hold-after", required=True, help="hold ends near the limit after the ECO")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold slack that the ECO repairs to")
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("--hold-share-pct", type=float, required=True)
    arguments = parser.parse_args()

    for path in [arguments.consumer, arguments.eco] + arguments.lef + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    masters = read_lef(arguments.lef)
    sequential = sequential_cells(arguments.liberty)
    if not masters or not sequential:
        fail("no masters in the LEF or no registers in the Liberty files")

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.fill)

    consumer, consumer_nets = read_def(arguments.consumer)
    eco, eco_nets = read_def(arguments.eco)
    consumer = {name: part for name, part in consumer.items() if not is_fill(part["master"])}
    eco = {name: part for name, part in eco.items() if not is_fill(part["master"])}
    unknown = sorted({part["master"] for part in list(consumer.values()) + list(eco.values())}
                     - set(masters))
    if unknown:
        fail(f"masters without a LEF: {' '.join(unknown[:5])}")

    # Frozen cells: registers, macros and every cell on a clock net
    def frozen_kind(name, part):
        if masters[part["master"]]["class"] == "BLOCK":
            return "macro"
        if name in clock_drivers:
            return "clock-tree cell"
        if part["master"] in sequential:
            return "register"
        if name in clock_cells:
            return "clock-tree cell"
        return None

    # Clock gates hold a latch, so they are told from registers by driving
    # a clock net.
    clock_cells = set()
    clock_drivers = set()
    clock_pins = {}
    for parts, nets in ((consumer, consumer_nets), (eco, eco_nets)):
        for net, data in nets.items():
            if data["use"] != "CLOCK":
                continue
            for instance, pin in data["pins"]:
                if instance in parts:
                    clock_cells.add(instance)
                    if pin in masters[parts[instance]["master"]]["outputs"]:
                        clock_drivers.add(instance)
    for label, nets in (("consumer", consumer_nets), ("eco", eco_nets)):
        clock_pins[label] = {(net, instance, pin) for net, data in nets.items() if data["use"] == "CLOCK"
                             for instance, pin in data["pins"]}
    if not clock_pins["consumer"]:
        fail(f"{arguments.consumer} marks no clock net")

    # Changes
    added = sorted(set(eco) - set(consumer))
    removed = sorted(set(consumer) - set(eco))
    resized = sorted(name for name in set(eco) & set(consumer)
                     if eco[name]["master"] != consumer[name]["master"])
    moved = sorted(name for name in set(eco) & set(consumer)
                   if eco[name]["place"] != consumer[name]["place"] and name not in resized)

    faults = []
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            part = eco.get(name) or consumer[name]
            frozen = frozen_kind(name, part)
            if frozen:
                faults.append(f"{frozen} {name} {kind}")
    rewired = clock_pins["consumer"] ^ clock_pins["eco"]
    if rewired:
        net, instance, pin = sorted(rewired)[0]
        faults.append(f"{len(rewired)} clock-net connections differ, first {instance}/{pin} on {net}")

    # Spare cells stay where they were placed. One that a metal-only change
    # uses must be used alike in both revisions, pin for pin.
    def spare_pins(parts, nets):
        pins = {}
        driven = {}
        for net, data in nets.items():
            for instance, pin in data["pins"]:
                if instance.startswith("spare") and instance in parts:
                    pins.setdefault(instance, {})[pin] = net
                    if pin in masters[parts[instance]["master"]]["outputs"]:
                        driven[net] = (instance, sorted(data["pins"]))
        return pins, driven

    consumer_spare_pins, consumer_driven = spare_pins(consumer, consumer_nets)
    eco_spare_pins, eco_driven = spare_pins(eco, eco_nets)
    spares = sorted(name for name in set(consumer) | set(eco) if name.startswith("spare"))
    spare_changes = Counter()
    changed_spares = set()

    # A tie cell's output and an unused spare's inputs are on tie nets.
    def in_use(pins):
        return any(not re.fullmatch(r"spare_\w+_tie_\w+", net) for pin, net in pins.items() if pin != "CLK")

    used_alike = sorted(name for name in spares if name in consumer and name in eco
                        and consumer_spare_pins.get(name) == eco_spare_pins.get(name)
                        and in_use(consumer_spare_pins.get(name, {})))
    for name in spares:
        if name not in eco:
            change = "removed"
        elif name not in consumer:
            change = "added"
        elif eco[name]["master"] != consumer[name]["master"]:
            change = "resized"
        elif eco[name]["place"] != consumer[name]["place"]:
            change = "moved"
        elif eco_spare_pins.get(name, {}) != consumer_spare_pins.get(name, {}):
            change = "used differently"
        else:
            continue
        spare_changes[change] += 1
        changed_spares.add(name)
        faults.append(f"{name} {change}" + (", its pins on other nets" if change == "used differently" else ""))

    # A tie net that gains a pin other than a spare's is a use of its tie cell.
    for net in sorted(set(consumer_driven) | set(eco_driven)):
        driver = (consumer_driven.get(net) or eco_driven.get(net))[0]
        pins = [[pin for pin in found[1] if pin[0] not in changed_spares] if found else None
                for found in (consumer_driven.get(net), eco_driven.get(net))]
        if pins[0] != pins[1] and driver not in changed_spares:
            spare_changes["used differently"] += 1
            changed_spares.add(driver)
            faults.append(f"{driver} used differently, its net {net} has other pins")

    # Classes of the fixes, by the consumer pins that each changed cell drives
    macros = {name for name, part in eco.items() if masters[part["master"]]["class"] == "BLOCK"}
    loads_of = {}
    for net, data in eco_nets.items():
        drivers = [instance for instance, pin in data["pins"]
                   if instance in eco and pin in masters[eco[instance]["master"]]["outputs"]]
        for driver in drivers:
            loads_of.setdefault(driver, []).extend(
                (instance, pin) for instance, pin in data["pins"] if instance != driver and instance != "PIN")
    passing = set(added) | {name for name, part in eco.items()
                            if len(masters[part["master"]]["inputs"]) == 1
                            and len(masters[part["master"]]["outputs"]) == 1
                            and part["master"] not in sequential}
    by_class = {kind: Counter() for kind in CLASSES}
    for kind, names in (("added", added), ("resized", resized), ("moved", moved)):
        for name in names:
            by_class[fix_class(name, loads_of, passing, macros)][kind] += 1

    # Hold ends near the limit before and after
    before = read_hold_ends(arguments.hold_before, macros)
    after = read_hold_ends(arguments.hold_after, macros)

    # Hold cells
    def area(part):
        width, height = masters[part["master"]]["size"]
        return width * height

    def is_hold(name, part):
        return (any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.hold_names)
                or any(fnmatch.fnmatchcase(part["master"], pattern) for pattern in arguments.hold_masters))

    shares = {}
    for label, parts in (("consumer", consumer), ("eco", eco)):
        cells = {name: part for name, part in parts.items() if masters[part["master"]]["class"] != "BLOCK"}
        total = sum(area(part) for part in cells.values())
        hold = [part for name, part in cells.items() if is_hold(name, part)]
        shares[label] = (len(hold), sum(area(part) for part in hold), total)

    # Report
    instances = len(consumer)
    budget = arguments.budget_pct / 100.0 * instances
    changed = len(added) + len(removed) + len(resized) + len(moved)
    print(f"ECO changes of {os.path.basename(arguments.eco)} against the consumer layout "
          f"({instances:,} instances without fill)")
    print(f"  {'class':<24} {'to repair':>9} {'worst before':>12} {'worst after':>11} "
          f"{'added':>6} {'resized':>8} {'moved':>6}")

    def worst(ends):
        return f"{min(ends.values()):.3f}" if ends else "-"

    for kind in CLASSES:
        repair = sum(1 for slack in before[kind].values() if slack < arguments.hold_margin)
        print(f"  {kind:<24} {repair:>9} {worst(before[kind]):>12} {worst(after[kind]):>11} "
              f"{by_class[kind]['added']:>6} {by_class[kind]['resized']:>8} {by_class[kind]['moved']:>6}")
    print(f"  {'all':<24} {'':>9} {'':>12} {'':>11} {len(added):>6} {len(resized):>8} {len(moved):>6}")
    print(f"  hold slack in ns at both corners and in both modes; '-' for a class with no end near the limit; "
          f"repaired to {arguments.hold_margin:g} ns")
    print(f"  removed {len(removed)}")
    print(f"  spare cells {len(spares)}: {len(used_alike)} used alike in both, " +
          ", ".join(f"{spare_changes[change]} {change}"
                    for change in ("used differently", "moved", "resized", "removed", "added")))
    if used_alike:
        print(f"  used alike: {' '.join(used_alike)}")
    for name in (added + resized + moved)[:10]:
        print(f"  changed {name} {eco[name]['master']}")
    for label in ("consumer", "eco"):
        count, hold_area, total = shares[label]
        print(f"  hold cells, {label}: {count}, {hold_area:,.0f} of {total:,.0f} um2 "
              f"({100.0 * hold_area / total:.2f} %)")

    count, hold_area, total = shares["eco"]
    share = 100.0 * hold_area / total
    if removed:
        faults.append(f"{len(removed)} cells removed, first {removed[0]}")
    if changed > budget:
        faults.append(f"{changed} cells changed, over {budget:.0f} ({arguments.budget_pct:g} % of {instances:,})")
    if share >= arguments.hold_share_pct:
        faults.append(f"hold cells are {share:.2f} % of cell area (limit under {arguments.hold_share_pct:g} %)")
    for fault in faults[:10]:
        print(f"  fault: {fault}")
    summary = (f"{changed} cells changed against {budget:.0f} ({arguments.budget_pct:g} % of "
               f"{instances:,}), {100.0 * changed / instances:.2f} %; hold cells {share:.2f} % of cell area")
    if faults:
        fail(f"{len(faults)} faults; {summary}")
    print(f"OWN PASS eco_count {summary}")


if __name__ == "__main__":
    main()
