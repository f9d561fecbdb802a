# ---------------------------------------------------------------------------
# netlist.py   readers for flat gate netlists and Liberty cell functions
# ---------------------------------------------------------------------------

import re

TOKEN = re.compile(
    r"\\\S+"                                  # escaped identifier
    r"|[A-Za-z_][\w$]*"                       # identifier
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    """One flat module: cell instances with their pin nets, and aliases."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.alias = {}
        with open(path) as source:
            words = tokens(source.read())
        self._parse(words)

    def _bit_reference(self, words, index):
        name = plain(words[index])
        index += 1
        if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]":
            name = f"{name}[{words[index + 1]}]"
            index += 3
        return name, index

    def _expression(self, words, index):
        """A pin or assign expression: one net, a constant or a concatenation."""
        if words[index] == "{":
            parts = []
            index += 1
            while words[index] != "}":
                if words[index] == ",":
                    index += 1
                    continue
                part, index = self._expression(words, index)
                parts.extend(part)
            return parts, index + 1
        if "'" in words[index] or words[index].isdigit():
            return [None], index + 1
        name, index = self._bit_reference(words, index)
        return [name], index

    def _parse(self, words):
        index = 0
        while index < len(words) and words[index] != "module":
            index += 1
        while words[index] != ";":
            index += 1
        index += 1
        while index < len(words) and words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                direction = word
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while words[index] != ";":
                    if words[index] != ",":
                        if direction != "wire":
                            self.ports[plain(words[index])] = (direction, width)
                    index += 1
                index += 1
            elif word == "assign":
                target, index = self._expression(words, index + 1)
                index += 1
                source, index = self._expression(words, index)
                for left, right in zip(target, source):
                    if left is not None:
                        self.alias[left] = right
                index += 1
            else:
                cell = word
                name = plain(words[index + 1])
                index += 2
                if words[index] == "#":
                    depth = 0
                    while True:
                        index += 1
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            depth -= 1
                            if depth == 0:
                                index += 1
                                break
                pins = {}
                index += 1
                while words[index] != ")":
                    if words[index] == ".":
                        pin = words[index + 1]
                        index += 3
                        if words[index] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], index = self._expression(words, index)
                        index += 1
                    else:
                        index += 1
                self.instances[name] = (cell, pins)
                index += 2

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    def loads_and_drivers(self, output_pins):
        """Maps each net to its (instance, pin) loads, and to its driver."""
        loads = {}
        drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in output_pins.get(cell, ()):
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        return loads, drivers


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Yields each cell group of a Liberty file as a nested dictionary."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    words = LIBERTY_TOKEN.findall(text)

    def group(index):
        node = {"attributes": {}, "groups": []}
        while index < len(words) and words[index] != "}":
            key = words[index]
            if index + 1 < len(words) and words[index + 1] == ":":
                node["attributes"][key] = words[index + 2].strip('"')
                index += 3
                if index < len(words) and words[index] == ";":
                    index += 1
            elif index + 1 < len(words) and words[index + 1] == "(":
                close = words.index(")", index)
                arguments = [word.strip('"') for word in words[index + 2:close] if word != ","]
                index = close + 1
                if index < len(words) and words[index] == "{":
                    child, index = group(index + 1)
                    child["kind"] = key
                    child["arguments"] = arguments
                    node["groups"].append(child)
                    index += 1
                elif index < len(words) and words[index] == ";":
                    index += 1
            else:
                index += 1
        return node, index

    library, _ = group(0)
    for top in library["groups"]:
        for cell in top["groups"]:
            if cell["kind"] == "cell":
                yield cell


class CellLibrary:
    """Buffers, inverters, clock gates and scan flops of a Liberty file."""

    def __init__(self, path):
        self.outputs = {}
        self.buffers = {}
        self.inverters = {}
        self.clock_gates = {}
        self.scan_flops = {}
        self.flops = {}
        self.area = {}
        for cell in liberty_groups(path):
            name = cell["arguments"][0]
            self.area[name] = float(cell["attributes"].get("area", 0.0))
            pins = [group for group in cell["groups"] if group["kind"] == "pin"]
            inputs = [pin["arguments"][0] for pin in pins
                      if pin["attributes"].get("direction") == "input"]
            outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
            self.outputs[name] = {pin["arguments"][0] for pin in outputs}
            kinds = {group["kind"] for group in cell["groups"]}

            if "clock_gating_integrated_cell" in cell["attributes"]:
                clock = [pin["arguments"][0] for pin in pins
                         if pin["attributes"].get("clock_gate_clock_pin") == "true"]
                gated = [pin["arguments"][0] for pin in pins
                         if pin["attributes"].get("clock_gate_out_pin") == "true"]
                self.clock_gates[name] = (clock[0], gated[0])
                continue

            if "ff" in kinds:
                clock = [pin["arguments"][0] for pin in pins
                         if pin["attributes"].get("clock") == "true"]
                self.flops[name] = clock[0] if clock else None
                for test in cell["groups"]:
                    if test["kind"] != "test_cell":
                        continue
                    roles = {}
                    for pin in test["groups"]:
                        role = pin["attributes"].get("signal_type")
                        if role:
                            roles[role] = pin["arguments"][0]
                    if "test_scan_in" in roles and "test_scan_out" in roles:
                        self.scan_flops[name] = (roles["test_scan_in"], roles["test_scan_out"],
                                                 clock[0])
                continue

            if len(inputs) == 1 and len(outputs) == 1:
                function = outputs[0]["attributes"].get("function", "").replace(" ", "")
                source = inputs[0]
                if function in (source, f"({source})"):
                    self.buffers[name] = (source, outputs[0]["arguments"][0])
                elif function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
                    self.inverters[name] = (source, outputs[0]["arguments"][0])
