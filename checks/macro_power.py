#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_power.py   internal power of each macro pin from Liberty
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import itertools
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.\[\]:!&|+\-]+)|(.))', re.S)
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BUS_RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def fail(message):
    sys.exit("macro_power: " + message)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, string, word, other = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif word is not None:
            yield word
        elif other is not None and other.strip():
            yield other


class Stream:
    """Tokens with one of look-ahead, since a semicolon may be left out."""

    def __init__(self, text):
        self.tokens = tokens(text)
        self.ahead = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.ahead:
            return self.ahead.pop()
        return next(self.tokens)

    def peek(self):
        if not self.ahead:
            self.ahead.append(next(self.tokens, None))
        return self.ahead[-1]


def parse_group(stream, kind, arguments):
    """A group as (kind, arguments, attributes, children)."""
    attributes = {}
    children = []
    for token in stream:
        if token == "}":
            return kind, arguments, attributes, children
        name = token
        mark = next(stream)
        if mark == ":":
            attributes[name] = next(stream)
            if stream.peek() == ";":
                next(stream)
        elif mark == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            end = next(stream)
            if end == "{":
                children.append(parse_group(stream, name, values))
            else:
                attributes[name] = values
        else:
            fail("unexpected %r after %r" % (mark, name))
    fail("group %s(%s) is not closed" % (kind, ",".join(arguments)))


def read_library(path):
    stream = Stream(open(path).read())
    if next(stream, None) != "library":
        fail("%s is not a Liberty library" % path)
    arguments = []
    for item in stream:
        if item == ")":
            break
        if item != "(":
            arguments.append(item)
    if next(stream) != "{":
        fail("%s: no library group" % path)
    return parse_group(stream, "library", arguments)


def bits(name):
    match = BUS_RANGE.match(name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high > low else 1
    return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]


def scalar(group, kind):
    for child_kind, arguments, attributes, _ in group[3]:
        if child_kind == kind:
            if arguments != ["scalar"]:
                fail("%s is a table (%s), only scalar energies are read" % (kind, arguments))
            return float(attributes["values"][0])
    return 0.0


def pin_energies(cell):
    """Energy groups of every pin: (when, rise pJ, fall pJ)."""
    energies = collections.defaultdict(list)

    def visit(group):
        kind, arguments, _, children = group
        if kind == "pin":
            for name in arguments:
                for bit in bits(name):
                    for child in children:
                        if child[0] == "internal_power":
                            energies[bit].append((child[2].get("when", ""),
                                                  scalar(child, "rise_power"), scalar(child, "fall_power")))
        for child in children:
            visit(child)

    visit(cell)
    return energies


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

def probability(when, duties):
    """Chance that a condition holds, with its pins independent."""
    if not when:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", when)))
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for index, name in enumerate(names):
        expression = re.sub(r"(?<![A-Za-z0-9_])%s(?![A-Za-z0-9_\[])" % re.escape(name), "v[%d]" % index, expression)
    if not re.fullmatch(r"(\s|v\[\d+\]|not|and|or|\(|\))*", expression):
        fail("cannot read the condition %r" % when)
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        chance = 1.0
        for name, value in zip(names, values):
            duty = duties.get(name, 0.0)
            chance *= duty if value else 1.0 - duty
        if chance and eval(expression, {}, {"v": values}):
            total += chance
    return total


def read_activity(path):
    rates = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail("no activity in %s" % path)
    return rates


def pin_group(pin):
    if pin.endswith("CLK"):
        return "BIST clocks" if "BIST" in pin else "clocks"
    return "BIST inputs" if "BIST" in pin else "other pins"


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def macro_power(run, cells):
    with open(run + "/power/instances.tsv") as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t") if row["cell"] in cells]
    if not rows:
        fail("%s/power/instances.tsv holds none of the macros %s" % (run, sorted(cells)))
    activity = read_activity(run + "/activity/activity.tcl")
    result = {}
    for row in rows:
        instance = row["instance"]
        duties = {}
        rates = {}
        for pin in cells[row["cell"]]:
            density, duty = activity.get(instance + "." + pin, (0.0, 0.0))
            rates[pin] = density
            duties[pin] = duty
        # Half the transitions of a pin are rises, and each group counts in
        # the share of time that its condition holds, as in the power check
        pins = {}
        for pin, groups in cells[row["cell"]].items():
            power = sum(probability(when, duties) * (rise + fall) / 2 * 1e-12 * rates[pin]
                        for when, rise, fall in groups)
            pins[pin] = power
        total = sum(pins.values())
        reported = float(row["internal_w"])
        if abs(total - reported) > 0.005 * reported:
            fail("%s in %s: %.4f mW from the pins against %.4f mW reported" %
                 (instance, run, total * 1e3, reported * 1e3))
        result[instance] = (row, pins, rates, duties)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="Liberty of a macro")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="sign-off run with its power check")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        library = read_library(path)
        for child in library[3]:
            if child[0] == "cell":
                cells[child[1][0]] = pin_energies(child)
    if not cells:
        fail("no cells in %s" % args.lib)

    runs = []
    for item in args.runs:
        label, _, folder = item.partition("=")
        if not folder:
            fail("a run is given as LABEL=FOLDER, not %r" % item)
        runs.append((label, macro_power(folder, cells)))

    labels = [label for label, _ in runs]
    print("Power of the macros in mW: internal power by pins from Liberty and the activity,")
    print("and the sign-off power check's figures (SO)")
    print("%-16s %-12s" % ("macro", "pins") + "".join("%10s" % label for label in labels))
    for instance in sorted(runs[0][1]):
        groups = [collections.Counter() for _ in runs]
        for index, (_, result) in enumerate(runs):
            for pin, power in result[instance][1].items():
                groups[index][pin_group(pin)] += power
        for group in ("clocks", "BIST clocks", "BIST inputs", "other pins"):
            print("%-16s %-12s" % (instance.split(".")[0], group) +
                  "".join("%10.4f" % (counts[group] * 1e3) for counts in groups))
        for column, label in (("internal_w", "internal"), ("switching_w", "switching"), ("leakage_w", "leakage")):
            print("%-16s %-12s" % (instance.split(".")[0], label + ", SO") +
                  "".join("%10.4f" % (float(result[instance][0][column]) * 1e3) for _, result in runs))

    # The clock pins, or the pins whose power differs between the runs, with
    # the pins of their conditions
    print()
    print("Activity of the pins (transitions/us, duty) and their power (mW)")
    for instance in sorted(runs[0][1]):
        cell = cells[runs[0][1][instance][0]["cell"]]
        shown = []
        for pin in sorted(cell):
            powers = {round(result[instance][1][pin], 9) for _, result in runs}
            if len(powers) > 1 or (len(runs) == 1 and pin.endswith("CLK")):
                shown.append(pin)
                for when, _, _ in cell[pin]:
                    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", when):
                        if name not in shown:
                            shown.append(name)
        for pin in shown:
            print("%-16s %-12s" % (instance.split(".")[0], pin) +
                  "".join("  %6.1f %5.3f %7.4f" % (result[instance][2].get(pin, 0.0) / 1e6,
                                                  result[instance][3].get(pin, 0.0),
                                                  result[instance][1][pin] * 1e3) for _, result in runs))


if __name__ == "__main__":
    main()
