#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_match.py   sign-off parasitics against the layout they describe
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def netlist_connections(path, top):
    """Every net of the top module and the instance pins and ports on it."""
    with open(path) as stream:
        text = stream.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} joins nets by assign, which this comparison does not follow")

    nets = {}
    ports = re.findall(r"^\s*(?:input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*;", body, re.M)
    for width, high, low, name in ports:
        name = unescape(name.strip())
        if width:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                nets.setdefault(f"{name}[{index}]", set()).add(f"{name}[{index}]")
        else:
            nets.setdefault(name, set()).add(name)

    # Instances: a cell name, an instance name, then named connections
    for statement in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body,
                                 re.S | re.M):
        cell, instance, connections = statement.groups()
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        instance = unescape(instance.strip())
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
            if not expression:
                continue
            if expression.startswith("{"):
                members = [unescape(token.strip()) for token in
                           re.findall(r"\\\S+\s|[^\s,{}]+", expression[1:-1])]
                # Bus pins run from the highest bit down to 0.
                for offset, net in enumerate(members):
                    if "'" in net:
                        continue
                    nets.setdefault(net, set()).add(f"{instance}:{pin}[{len(members) - 1 - offset}]")
            elif "'" not in expression:
                nets.setdefault(unescape(expression.strip()), set()).add(f"{instance}:{pin}")
    return nets


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def spef_connections(path):
    """The design name and every extracted net with its connections."""
    design = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                net = resolve(line.split()[1], names)
                if net in nets:
                    fail(f"{path} holds net {net} twice")
                nets[net] = set()
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = "net" if net else None
            elif line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = unescape(name.strip())
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                node = line.split()[1]
                instance, _, pin = node.rpartition(":") if line.startswith("*I ") else ("", "", node)
                pin = unescape(pin)
                nets[net].add(f"{resolve(instance, names)}:{pin}" if instance else resolve(pin, names))
    if design is None:
        fail(f"{path} has no *DESIGN line")
    if not nets:
        fail(f"{path} holds no net")
    return design, nets


def resolve(name, names):
    if name.startswith("*"):
        if name not in names:
            fail(f"no name map entry for {name}")
        return names[name]
    return unescape(name)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--spef", action="append", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.netlist, arguments.report] + arguments.spef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # The sign-off run must have read this layout's DEF.
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{arguments.report} gives no inputs ({error})")
    layout = sha256(arguments.def_file)
    if layout not in inputs.values():
        fail(f"sign-off run {os.path.dirname(arguments.report)} did not read {arguments.def_file} "
             f"({layout[:12]}); its DEF inputs are "
             + ", ".join(f"{name} {value[:12]}" for name, value in sorted(inputs.items()) if name.endswith(".def")))
    if report.get("top") not in (None, arguments.top):
        fail(f"sign-off run {os.path.dirname(arguments.report)} is of {report.get('top')}, not {arguments.top}")

    # Every routed net, with the same pins on both sides
    netlist = netlist_connections(arguments.netlist, arguments.top)
    routed = {net for net, pins in netlist.items() if len(pins) > 1}
    for path in arguments.spef:
        design, extracted = spef_connections(path)
        if design != arguments.top:
            fail(f"{path} is of design {design}, not {arguments.top}")
        faults = []
        for net in sorted(set(extracted) | routed):
            if net not in netlist:
                faults.append(f"{net} is not in the netlist")
            elif net not in extracted:
                faults.append(f"{net} has no parasitics")
            elif extracted[net] != netlist[net]:
                only_spef = sorted(extracted[net] - netlist[net])
                only_netlist = sorted(netlist[net] - extracted[net])
                faults.append(f"{net} joins {' '.join(only_spef) or '-'} in the SPEF and "
                              f"{' '.join(only_netlist) or '-'} in the netlist")
        if faults:
            for fault in faults[:20]:
                print(f"views: {fault}")
            count = f"{len(faults)} nets differ" if len(faults) > 1 else "1 net differs"
            fail(f"{path} does not describe {arguments.netlist}: {count}"
                 + (" (first 20 above)" if len(faults) > 20 else ""))
        print(f"views: {os.path.basename(path)} matches {arguments.netlist}, {len(extracted)} nets")
    print(f"views: sign-off run {os.path.dirname(arguments.report)} ({report.get('verdict')}) read "
          f"{arguments.def_file} ({layout[:12]})")


if __name__ == "__main__":
    main()
