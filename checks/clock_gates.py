#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_gates.py   setup and hold of every clock gate's enable
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

# Instantiated gates are the cell inside the RTL's clock-gate wrapper, named
# u_gate. The first pattern that matches a gate's name gives its kind. The
# tables list the kinds from the root gates down.
KINDS = [
    ("memory", r"\.u_cg_ram\.u_gate$"),
    ("self-test", r"mbist.*\.u_gate$"),
    ("crossing", r"^u_cdc\..*\.u_gate$"),
    ("root", r"^u_cg_[^.]+\.u_gate$"),
    ("instantiated", r"\.u_gate$"),
    ("inferred", r""),
]
ORDER = ["root", "crossing", "memory", "self-test", "instantiated", "inferred"]
CHECKS = [("setup", "max"), ("hold", "min")]


def fail(message):
    print(f"OWN FAIL clock_gates {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def kind_of(gate):
    return next(kind for kind, pattern in KINDS if re.search(pattern, gate))


# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------

def gating_cells(libraries):
    """Each integrated clock-gating cell with its clock, enable and test pins."""
    cells = {}
    for path in libraries:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells.setdefault(cell, {})
                found = re.match(r'\s*clock_gate_(clock|enable|test)_pin\s*:\s*"?true"?', line)
                if found and pin:
                    cells.setdefault(cell, {})[found.group(1)] = pin
    for cell, pins in cells.items():
        if "clock" not in pins or "enable" not in pins:
            fail(f"the clock-gating cell {cell} names no clock or no enable pin in its library")
    return cells


def netlist_gates(path, top, cells):
    with open(path) as stream:
        text = stream.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    names = "|".join(re.escape(cell) for cell in cells)
    return {plain(instance): cell for cell, instance in
            re.findall(rf"^\s*({names})\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M)}


# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------

def session(arguments, mode, role, corner, libraries, cells):
    label = f"{mode}_{corner}"
    log_path = os.path.join(arguments.work, f"{label}.log")
    environment = dict(os.environ, GATES_LIBS=libraries, GATES_TOP=arguments.top, GATES_MODE=mode,
                       GATES_NETLIST=os.path.join(arguments.signoff, "layout", "final.v"),
                       GATES_SPEF=os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"),
                       GATES_SDC=arguments.sdc,
                       GATES_CELLS=" ".join(f"{cell} {pins['clock']} {pins['enable']} {pins.get('test', '-')}"
                                            for cell, pins in sorted(cells.items())))
    command = shlex.split(arguments.tool.format(script=arguments.script))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return label, f"the {mode} session at {corner} ran past {arguments.timeout} s ({log_path})"
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "GATES done" not in text:
        return label, f"the {mode} session at {corner} failed (exit {result.returncode}, {log_path})"
    annotation = re.search(r"^GATES annotation (.*)$", text, re.M)
    if not annotation or not re.search(r"Found 0 partially unannotated", annotation.group(1)):
        return label, f"the SPEF of {corner} covers some nets only in part ({log_path})"
    gates = {plain(name): clocks for name, _, clocks in re.findall(r"^GATES gate (\S+) (\S+) (\S+)$", text, re.M)}
    pins = {}
    for name, value, setup, setup_start, hold, hold_start in re.findall(
            r"^GATES pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        pins[plain(name)] = {"value": value,
                             "setup": None if setup == "-" else (float(setup), plain(setup_start)),
                             "hold": None if hold == "-" else (float(hold), plain(hold_start))}
    return label, (mode, role, corner, gates, pins)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def figure(entry, check):
    """A slack in ns, a constant, or - for a pin that nothing times."""
    if entry is None:
        return "?"
    if entry[check] is not None:
        return f"{entry[check][0]:+.3f}"
    return f"case{entry['value']}" if entry["value"] in ("0", "1") else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--netlist", required=True, help="the layout's final netlist, whose gates need a row")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--signoff", nargs="+", required=True,
                        help="sign-off output folders, of which the newest run of this layout is taken")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--tool", required=True, help="timer command with {script}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--excerpt", required=True)
    arguments = parser.parse_args()

    # Inputs
    corners = [("slow", arguments.slow_corner, arguments.slow_libs),
               ("fast", arguments.fast_corner, arguments.fast_libs)]
    for path in (arguments.netlist, arguments.def_file, arguments.sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # The newest sign-off run that read this layout's DEF
    layout = sha256(arguments.def_file)
    candidates = []
    for folder in arguments.signoff:
        report_path = os.path.join(folder, "report.json")
        try:
            with open(report_path) as stream:
                inputs = json.load(stream)["inputs"]
        except (OSError, ValueError, KeyError, TypeError):
            continue
        if layout in inputs.values():
            candidates.append((os.path.getmtime(report_path), folder))
    if not candidates:
        fail(f"no sign-off run in {' '.join(arguments.signoff)} read {arguments.def_file} ({layout[:12]})")
    arguments.signoff = max(candidates)[1]
    needed = [os.path.join(arguments.signoff, "layout", "final.v")]
    needed += [os.path.join(arguments.signoff, "parasitics", f"{corner}.spef") for _, corner, _ in corners]
    for path in needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    cells = gating_cells(arguments.slow_libs.split())
    if not cells:
        fail("the libraries hold no clock-gating cell")
    gates = netlist_gates(arguments.netlist, arguments.top, cells)
    if not gates:
        fail(f"{arguments.netlist} holds no clock gate")
    os.makedirs(arguments.work, exist_ok=True)

    # One session a mode and corner, side by side
    runs = [(mode, role, corner, libraries) for mode in arguments.modes for role, corner, libraries in corners]
    results = {}
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(runs)))) as pool:
        futures = [pool.submit(session, arguments, mode, role, corner, libraries, cells)
                   for mode, role, corner, libraries in runs]
        for future in futures:
            label, outcome = future.result()
            if isinstance(outcome, str):
                faults.append(outcome)
            else:
                results[label] = outcome
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"{arguments.revision}: {len(faults)} of {len(runs)} sessions failed")

    # Rows: a gate's enable and test pins in every session
    columns = [(mode, role, check) for mode in arguments.modes for role, _, _ in corners for check, _ in CHECKS]
    clocks = {}
    rows = []
    for gate, cell in sorted(gates.items(), key=lambda item: (ORDER.index(kind_of(item[0])), natural(item[0]))):
        for kind_pin in ("enable", "test"):
            if kind_pin not in cells[cell]:
                continue
            pin = f"{gate}/{cells[cell][kind_pin]}"
            entries = {}
            for mode, role, corner, _ in runs:
                _, _, _, timed_gates, pins = results[f"{mode}_{corner}"]
                if gate not in timed_gates or pin not in pins:
                    fault = f"{gate} has no row in mode {mode} at the {role} corner"
                    if fault not in faults:
                        faults.append(fault)
                    entries[(mode, role)] = None
                    continue
                clocks.setdefault(gate, timed_gates[gate])
                entries[(mode, role)] = pins[pin]
            rows.append((gate, kind_of(gate), cells[cell][kind_pin], kind_pin, entries))
    for mode, role, corner, _ in runs:
        for gate in sorted(set(results[f"{mode}_{corner}"][3]) - set(gates)):
            faults.append(f"{gate} is timed in mode {mode} at the {role} corner but is not in {arguments.netlist}")

    # Verdict of each figure: no negative slack, and every enable timed
    # unless case analysis holds it. A test pin that nothing times is only
    # reported.
    for gate, kind, pin, kind_pin, entries in rows:
        for mode, role, check in columns:
            entry = entries[(mode, role)]
            if entry is None:
                continue
            if entry[check] is not None and entry[check][0] < 0:
                faults.append(f"{gate}/{pin} {check} {entry[check][0]:+.4f} ns in mode {mode} at the {role} "
                              f"corner, from {entry[check][1]}")
            if entry[check] is None and kind_pin == "enable" and entry["value"] not in ("0", "1"):
                faults.append(f"{gate}/{pin} has no {check} check in mode {mode} at the {role} corner")

    # Full table
    signoff = f"sign-off run {arguments.signoff}, its netlist and SPEF of each corner, {arguments.sdc}"
    header = [f"Clock-gate enables of the {arguments.revision} revision, slack in ns",
              f"  gates     {len(gates)} in {arguments.netlist} ({sha256(arguments.netlist)[:12]})",
              f"  timed     {signoff}",
              "  caseN     the pin is held at N by case analysis; - no path reaches it",
              ""]
    spans = "".join(f"{mode + ' ' + role:^16}" for mode in arguments.modes for role, _, _ in corners)
    checks = "".join(f"{check:>8}" for _ in arguments.modes for _ in corners for check, _ in CHECKS)
    width = max([len(gate) for gate in gates] + [4])
    table = [f"  {'gate':<{width}} {'kind':<12} {'clock':<9} {'pin':<5} {spans}  worst setup from",
             f"  {'':<{width}} {'':<12} {'':<9} {'':<5} {checks}"]
    for gate, kind, pin, kind_pin, entries in rows:
        figures = "".join(f"{figure(entries[(mode, role)], check):>8}" for mode, role, check in columns)
        timed = [entries[(mode, role)]["setup"] for mode, role, _ in columns
                 if entries[(mode, role)] and entries[(mode, role)]["setup"]]
        start = min(timed)[1] if timed else "-"
        table.append(f"  {gate:<{width}} {kind:<12} {clocks.get(gate, '-'):<9} {pin:<5} {figures}  {start}")

    # Excerpt: the worst figure of each kind
    kinds = [kind for kind in ORDER if any(row[1] == kind for row in rows)]
    summary = [f"  {'kind':<12} {'gates':>5} {'pin':<5} {spans}",
               f"  {'':<12} {'':>5} {'':<5} {checks}"]
    for kind in kinds + ["all"]:
        members = [row for row in rows if kind in ("all", row[1])]
        for kind_pin in ("enable", "test"):
            chosen = [row for row in members if row[3] == kind_pin]
            if not chosen:
                continue
            cells_of = []
            for mode, role, check in columns:
                entries = [row[4][(mode, role)] for row in chosen]
                slacks = [entry[check][0] for entry in entries if entry and entry[check] is not None]
                if slacks:
                    cells_of.append(f"{min(slacks):+.3f}")
                else:
                    values = {figure(entry, check) for entry in entries}
                    cells_of.append(values.pop() if len(values) == 1 else "mixed")
            count = len({row[0] for row in chosen})
            pin_names = "/".join(sorted({row[2] for row in chosen}))
            summary.append(f"  {kind:<12} {count:>5} {pin_names:<5} {''.join(f'{text:>8}' for text in cells_of)}")
    worst = []
    for check, _ in CHECKS:
        timed = [(row[4][(mode, role)][check][0], row[0], row[2], mode, role) for row in rows
                 for mode, role, column_check in columns
                 if column_check == check and row[4][(mode, role)] and row[4][(mode, role)][check] is not None]
        if timed:
            slack, gate, pin, mode, role = min(timed)
            worst.append(f"  least {check} slack {slack:+.4f} ns at {gate}/{pin}, mode {mode}, {role} corner")

    # Verdict
    counts = {kind: len({row[0] for row in rows if row[1] == kind}) for kind in kinds}
    tally = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    verdict = (f"OWN {'FAIL' if faults else 'PASS'} clock_gates {arguments.revision}: {len(gates)} gates "
               f"({tally}), modes {' '.join(arguments.modes)} at both corners"
               + (f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ", no negative slack"))
    listed = [""] + [f"fault: {fault}" for fault in faults]
    ending = listed[:51] + ([f"fault: {len(faults) - 50} more, in the table"] if len(faults) > 50 else [])
    for path in (arguments.table, arguments.excerpt):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in header + table + listed + [verdict]) + "\n")
    ending.append(verdict)
    excerpt = (["# generated by checks/clock_gates.py (make clock_gates) with the full table, do not edit"]
               + header[:4] + [""] + summary + [""] + worst + ending)
    with open(arguments.excerpt, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in excerpt) + "\n")
    print("\n".join(header[:3] + [""] + summary + [""] + worst + ending))
    print(f"table: {arguments.table}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
