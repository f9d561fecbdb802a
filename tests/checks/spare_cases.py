#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cases.py   spared layout copies, good and broken, for the checks
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "checks"))

from spares import SPARE_NAME, SPARE_TYPES, read_def  # noqa: E402

# Lower left corners of the islands (um), in the logic band and at least
# 50 um from the pin edges of the macro strips
ISLANDS = [(250.0, 420.0), (700.0, 760.0), (1150.0, 480.0), (1480.0, 820.0)]

# Cells of an island in its two rows, west to east
ROW_CELLS = [
    ["flop_0", "inv_0", "inv_1", "buf_0", "tielo_0", "tielo_1"],
    ["nand2_0", "nand2_1", "nor2_0", "nor2_1", "aoi21_0", "oai21_0", "xor2_0", "mux2_0",
     "tielo_2", "tielo_3", "tiehi_0"],
]
TIE_GROUPS = 4

SITE_STEP = 480


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_masters(paths):
    """Width and signal input pins of each cell."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "inputs": []}
                elif name and words[0] == "SIZE" and pin is None:
                    masters[name]["width"] = float(words[1])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    masters[name]["inputs"].append(pin)
                elif name and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


# ---------------------------------------------------------------------------
# DEF text
# ---------------------------------------------------------------------------

class DefText:
    """Lines of a DEF with the line of every component and net."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.component_line = {}
        self.net_line = {}
        self.end = {}
        self.count_line = {}
        section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                self.count_line[section] = index
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                self.end[section] = index
                section = None
            elif words[0] == "-" and section == "COMPONENTS":
                self.component_line[words[1]] = index
            elif words[0] == "-" and section == "NETS":
                self.net_line[words[1]] = index

    def copy(self):
        other = DefText.__new__(DefText)
        other.__dict__.update(self.__dict__)
        other.lines = list(self.lines)
        return other

    def write(self, path):
        with open(path, "w") as stream:
            stream.write("\n".join(line for line in self.lines if line is not None))

    def count(self, section, delta):
        index = self.count_line[section]
        words = self.lines[index].split()
        self.lines[index] = f"{words[0]} {int(words[1]) + delta} ;"

    def add_components(self, texts):
        index = self.end["COMPONENTS"]
        self.lines[index] = "\n".join(texts + [self.lines[index]])
        self.count("COMPONENTS", len(texts))

    def add_nets(self, texts):
        index = self.end["NETS"]
        self.lines[index] = "\n".join(texts + [self.lines[index]])
        self.count("NETS", len(texts))

    def add_pin(self, net, instance, pin):
        index = self.net_line[net]
        self.lines[index] = re.sub(r"^(\s*-\s+" + re.escape(net) + r")(\s|$)",
                                   lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}",
                                   self.lines[index], count=1)

    def remove_pin(self, net, instance, pin):
        pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        index = self.net_line[net]
        while True:
            line = self.lines[index]
            self.lines[index] = pattern.sub("", line, count=1)
            if self.lines[index] != line:
                return
            if ";" in line or line.strip().startswith("+ ROUTED"):
                raise SystemExit(f"spare_cases: {instance}/{pin} is not on {net}")
            index += 1

    def edit_component(self, name, function):
        index = self.component_line[name]
        self.lines[index] = function(self.lines[index])

    def remove_component(self, name, pin_net):
        self.lines[self.component_line[name]] = None
        self.count("COMPONENTS", -1)
        for (instance, pin), net in pin_net.items():
            if instance == name:
                self.remove_pin(net, instance, pin)

    def remove_spares(self, pin_net):
        """Every spare and its nets, or its pins on other nets."""
        spare_pins = [(key, net) for key, net in pin_net.items() if key[0].startswith("spare")]
        for name in self.component_line:
            if name.startswith("spare"):
                self.lines[self.component_line[name]] = None
                self.count("COMPONENTS", -1)
        for net in {net for _key, net in spare_pins}:
            if net.startswith("spare"):
                index = self.net_line[net]
                while self.lines[index] is not None:
                    ended = self.lines[index].rstrip().endswith(";")
                    self.lines[index] = None
                    index += 1 if not ended else 0
                self.count("NETS", -1)
        for (instance, pin), net in spare_pins:
            if not net.startswith("spare"):
                self.remove_pin(net, instance, pin)


# ---------------------------------------------------------------------------
# Verilog text
# ---------------------------------------------------------------------------

def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.match(r"[A-Za-z_][\w$]*$", name) else f"\\{name} "


class VerilogText:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()

    def statement(self, name):
        """Start and end of the statement of an instance."""
        match = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", self.text)
        if match is None:
            raise SystemExit(f"spare_cases: no instance {name} in the netlist")
        return match.start(), self.text.index(");", match.end()) + 2

    def connection(self, name, pin):
        start, end = self.statement(name)
        match = re.search(r"\." + pin + r"\s*\((.*?)\)", self.text[start:end], re.S)
        return match.group(1).strip() if match and match.group(1).strip() else None

    def connect(self, name, pin, net):
        start, end = self.statement(name)
        body = self.text[start:end]
        pattern = re.compile(r"\." + pin + r"\s*\((.*?)\)", re.S)
        if pattern.search(body):
            body = pattern.sub(lambda _match: f".{pin}({net} )", body, count=1)
        else:
            body = body[:-2] + f",\n    .{pin}({net} ));"
        self.text = self.text[:start] + body + self.text[end:]

    def rename(self, name, new_name):
        start, end = self.statement(name)
        body = self.text[start:end].replace(verilog_name(name), verilog_name(new_name), 1)
        self.text = self.text[:start] + body + self.text[end:]

    def declare(self, nets):
        index = self.text.index("\n wire ")
        self.text = self.text[:index] + "".join(f"\n wire {net};" for net in nets) + self.text[index:]

    def add(self, statements):
        index = self.text.rindex("endmodule")
        self.text = self.text[:index] + "".join(statements) + self.text[index:]

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(self.text)


# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

def island_rows(text):
    """Full-width rows of the band by origin y, with x origin and orientation."""
    rows = {}
    for line in text.lines:
        if line is None or not line.startswith("ROW "):
            continue
        words = line.split()
        if int(words[7]) > 3000:
            rows[int(words[4])] = (int(words[3]), words[5])
    return rows


def plan_islands(text, masters):
    """Name, master, place and orientation of every spare of the islands."""
    rows = island_rows(text)
    ys = sorted(rows)
    cells = []
    for number, (x_um, y_um) in enumerate(ISLANDS):
        bottom = min(y for y in ys if y >= y_um * 1000)
        for offset, names in enumerate(ROW_CELLS):
            y = ys[ys.index(bottom) + offset]
            row_x, orient = rows[y]
            x = row_x + round((x_um * 1000 - row_x) / SITE_STEP) * SITE_STEP
            for short in names:
                kind = short.split("_")[0]
                master = SPARE_TYPES[kind][0]
                cells.append((f"spare_{number:02d}_{short}", master, x, y, orient))
                x += round(masters[master]["width"] * 1000)
    return cells


def tie_plan(cells, masters):
    """Tie net of every input of the islands, at most 8 loads a net."""
    plan = {}
    for number in range(len(ISLANDS)):
        prefix = f"spare_{number:02d}_"
        inputs = [(name, pin) for name, master, *_ in cells if name.startswith(prefix)
                  and not name.startswith(prefix + "tie")
                  for pin in masters[master]["inputs"] if pin != "CLK"]
        size = -(-len(inputs) // TIE_GROUPS)
        for group in range(TIE_GROUPS):
            plan[f"{prefix}tie_{group}"] = (f"{prefix}tielo_{group}", inputs[group * size:(group + 1) * size])
    return plan


def nearest_flops(design, cells):
    """The scan flop nearest to each island, whose clock the spare flop shares."""
    flops = [(name, part["place"]) for name, part in design["components"].items()
             if part["master"].startswith("sg13g2_sdf") and not name.startswith("spare") and part["place"]]
    nearest = {}
    for name, _master, x, y, _orient in cells:
        if SPARE_NAME.match(name).group(2) == "flop":
            nearest[name] = min(flops, key=lambda flop: abs(flop[1][0] - x) + abs(flop[1][1] - y))[0]
    return nearest


def insert_def(text, design, cells, ties, nearest):
    text.add_components([f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;"
                         for name, master, x, y, orient in cells])
    text.add_nets([f"    - {net} ( {driver} L_LO ) " + " ".join(f"( {name} {pin} )" for name, pin in loads)
                   + " + USE SIGNAL ;" for net, (driver, loads) in ties.items()])
    for flop, neighbour in nearest.items():
        text.add_pin(design["pin_net"][(neighbour, "CLK")], flop, "CLK")


def insert_verilog(netlist, cells, ties, nearest, masters):
    tie_of = {load: net for net, (_driver, loads) in ties.items() for load in loads}
    statements = []
    for name, master, *_ in cells:
        if master == "sg13g2_tielo":
            net = next(net for net, (driver, _loads) in ties.items() if driver == name)
            pins = [f".L_LO({net} )"]
        else:
            pins = []
            for pin in masters[master]["inputs"]:
                net = netlist.connection(nearest[name], "CLK") if pin == "CLK" else tie_of[(name, pin)]
                pins.append(f".{pin}({net} )")
        statements.append(f" {master} {name} (" + ",\n    ".join(pins) + ");\n")
    netlist.declare(list(ties))
    netlist.add(statements)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spared layout copies, good and broken")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the placed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    masters = read_masters(arguments.lef)

    def output(name):
        return os.path.join(arguments.out, name)

    # Good copies, with islands unless the layouts hold spares already
    texts = {label: DefText(getattr(arguments, label)) for label in ("placed", "final", "eco")}
    netlist = VerilogText(arguments.netlist)
    spared = {label: any(name.startswith("spare") for name in text.component_line)
              for label, text in texts.items()}
    if any(spared.values()) and not all(spared.values()):
        raise SystemExit(f"spare_cases: spares in some layouts only ({spared})")
    if not any(spared.values()):
        placed_design = read_def(arguments.placed)
        cells = plan_islands(texts["placed"], masters)
        ties = tie_plan(cells, masters)
        nearest = nearest_flops(placed_design, cells)
        for label, text in texts.items():
            design = placed_design if label == "placed" else read_def(getattr(arguments, label))
            insert_def(text, design, cells, ties, nearest)
        insert_verilog(netlist, cells, ties, nearest, masters)
        print(f"spare_cases: {len(ISLANDS)} islands of {len(cells) // len(ISLANDS)} cells inserted")
    for label, text in texts.items():
        text.write(output(f"{label}.def"))
    netlist.write(output("placed.v"))
    texts = {label: DefText(output(f"{label}.def")) for label in texts}
    designs = {label: read_def(output(f"{label}.def")) for label in texts}

    # The first spare of each type, and the flop nearest to the first spare flop
    spares = sorted(name for name in designs["final"]["components"] if name.startswith("spare"))
    first = {}
    for name in spares:
        first.setdefault(SPARE_NAME.match(name).group(2), name)
    flop = first["flop"]
    neighbour = nearest_flops(designs["placed"], [(flop, None, *designs["placed"]["components"][flop]["place"],
                                                   None)])[flop]
    tie_net = designs["final"]["pin_net"][(first["tielo"], "L_LO")]

    def moved(line):
        return re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 10 * SITE_STEP} ", line, count=1)

    # Broken copies of the final layouts
    for label in ("final", "eco"):
        text = texts[label]
        pin_net = designs[label]["pin_net"]
        aoi_net = pin_net[(first["aoi21"], "B1")]
        signal = pin_net[(neighbour, "D")]

        case = text.copy()
        case.edit_component(first["nand2"], moved)
        case.write(output(f"{label}_moved.def"))

        case = text.copy()
        case.edit_component(first["inv"], lambda line: line.replace("sg13g2_inv_2", "sg13g2_inv_4"))
        case.write(output(f"{label}_resized.def"))

        case = text.copy()
        case.remove_component(first["buf"], pin_net)
        case.write(output(f"{label}_removed.def"))

        case = text.copy()
        case.add_pin(signal, first["nor2"], "Y")
        case.write(output(f"{label}_output.def"))

        case = text.copy()
        case.remove_pin(aoi_net, first["aoi21"], "B1")
        case.add_pin(signal, first["aoi21"], "B1")
        case.write(output(f"{label}_input.def"))

        case = text.copy()
        case.remove_pin(signal, neighbour, "D")
        case.add_pin(pin_net[(first["tielo"], "L_LO")], neighbour, "D")
        case.write(output(f"{label}_tie.def"))

    case = texts["final"].copy()
    case.edit_component(first["xor2"], lambda line: line.replace("+ FIXED", "+ PLACED"))
    case.write(output("final_status.def"))

    case = texts["final"].copy()
    case.remove_pin(designs["final"]["pin_net"][(flop, "CLK")], flop, "CLK")
    case.add_pin(tie_net, flop, "CLK")
    case.write(output("final_clock_tie.def"))

    for label in ("placed", "final"):
        case = texts[label].copy()
        case.remove_component(first["mux2"], designs[label]["pin_net"])
        case.write(output(f"{label}_short.def"))

    case = texts["final"].copy()
    case.remove_spares(designs["final"]["pin_net"])
    case.write(output("final_none.def"))

    # A spare flop stitched ahead of its neighbour, and one under another name
    pin_net = designs["placed"]["pin_net"]
    scan_net = pin_net[(neighbour, "SCD")]
    case = texts["placed"].copy()
    case.remove_pin(scan_net, neighbour, "SCD")
    case.remove_pin(pin_net[(flop, "SCD")], flop, "SCD")
    case.add_pin(scan_net, flop, "SCD")
    case.add_nets([f"    - spare_stitch ( {flop} Q ) ( {neighbour} SCD ) + USE SIGNAL ;"])
    case.write(output("placed_chained.def"))

    renamed = "extra" + flop[len("spare"):]
    case = texts["placed"].copy()
    case.edit_component(flop, lambda line: line.replace(f"- {flop} ", f"- {renamed} "))
    for (instance, pin), net in pin_net.items():
        if instance == flop:
            case.remove_pin(net, flop, pin)
            case.add_pin(net, renamed, pin)
    case.write(output("placed_extra.def"))

    with open(output("placed.v")) as stream:
        good = stream.read()
    netlist = VerilogText(output("placed.v"))
    scan_text = netlist.connection(neighbour, "SCD")
    netlist.connect(neighbour, "SCD", "spare_stitch")
    netlist.connect(flop, "SCD", scan_text)
    netlist.connect(flop, "Q", "spare_stitch")
    netlist.declare(["spare_stitch"])
    netlist.write(output("placed_chained.v"))

    netlist.text = good
    netlist.rename(flop, renamed)
    netlist.write(output("placed_extra.v"))

    # Names that the script of the cases needs
    with open(output("names.sh"), "w") as stream:
        stream.write(f"MOVED={first['nand2']}\nRESIZED={first['inv']}\nREMOVED={first['buf']}\n"
                     f"REWIRED={first['aoi21']}\nFLOP={flop}\n")
    print(f"spare_cases: cases written to {arguments.out}, spare flop {flop} beside {neighbour}")


if __name__ == "__main__":
    main()
