#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py   timing models of the views against sign-off
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
import sys

GROUPS = ["h*", "in_*", "out_*", "scan_*"]


def fail(message):
    print(f"OWN FAIL views_check {message}")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def write_wrapper(netlist, path, top):
    """A top with the block's ports and the model as its one instance."""
    with open(netlist) as stream:
        text = stream.read(400000)
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)(?=^\s*(?:wire|assign|sg13g2|RM_|endmodule)\b)",
                       text, re.S | re.M)
    if not header:
        fail(f"no module {top} with its port declarations in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(2), re.M)
    if not declarations:
        fail(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    bits = []
    for _, width, name in declarations:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    lines = [f"module {top}_view_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return bits


def session(arguments, label, environment):
    """One timing session; its port slacks and, on the flat side, the references."""
    log_path = os.path.join(arguments.work, f"{label}.log")
    command = shlex.split(arguments.tool.format(script=arguments.script))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {label} session ran past {arguments.timeout} s ({log_path})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "VIEWS done" not in text:
        fail(f"the {label} session failed (exit {result.returncode}, {log_path})")

    ports = {}
    for direction, port, clock, setup, hold in re.findall(
            r"^VIEWS port (input|output) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        ports[(port, clock)] = (direction, None if setup == "-" else float(setup),
                                None if hold == "-" else float(hold))
    references = {clock: (pin, float(early), float(late)) for clock, pin, early, late in
                  re.findall(r"^VIEWS reference (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
    annotation = re.search(r"^VIEWS annotation (.*)$", text, re.M)
    if "VIEWS_SPEF" in environment and not annotation:
        fail(f"the {label} session gave no count of annotated nets ({log_path})")
    if annotation and not re.search(r"Found 0 partially unannotated", annotation.group(1)):
        fail(f"the {label} session found nets that the SPEF covers in part: {annotation.group(1)}")
    if not ports:
        fail(f"the {label} session timed no port ({log_path})")
    return ports, references


def group_of(port):
    for group in GROUPS:
        if fnmatch.fnmatchcase(port, group):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--views", required=True, help="folder of the revision's views")
    parser.add_argument("--slow-model", required=True, help="the mode's model at the slow corner, in --views")
    parser.add_argument("--fast-model", required=True, help="the mode's model at the fast corner, in --views")
    parser.add_argument("--signoff", required=True, help="output folder of the revision's sign-off run")
    parser.add_argument("--netlist", required=True, help="flat netlist that sign-off timed")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--setup-tolerance-ps", type=float, required=True)
    parser.add_argument("--hold-tolerance-ps", type=float, required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="ports timed only by an exception")
    parser.add_argument("--tool", required=True, help="timer command with {script}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Inputs
    checks = [("setup", arguments.slow_corner, arguments.slow_libs, arguments.slow_model),
              ("hold", arguments.fast_corner, arguments.fast_libs, arguments.fast_model)]
    tolerances = {"setup": arguments.setup_tolerance_ps, "hold": arguments.hold_tolerance_ps}
    needed = [arguments.netlist, arguments.sdc, os.path.join(arguments.views, f"{arguments.top}.v")]
    for _, corner, _, model in checks:
        needed.append(os.path.join(arguments.views, model))
        needed.append(os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"))
    for path in needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, f"{arguments.top}_view_top.v")
    ports = write_wrapper(os.path.join(arguments.views, f"{arguments.top}.v"), wrapper, arguments.top)

    # Sessions: setup at the slow corner, hold at the fast one
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        for check, corner, libs, model in checks:
            spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
            common = {"VIEWS_LIBS": libs, "VIEWS_SDC": arguments.sdc, "VIEWS_MODE": arguments.mode,
                      "VIEWS_CELL": arguments.top}
            sessions[("flat", corner)] = pool.submit(
                session, arguments, f"flat_{corner}",
                dict(common, VIEWS_SIDE="flat", VIEWS_NETLIST=arguments.netlist, VIEWS_SPEF=spef))
            sessions[("view", corner)] = pool.submit(
                session, arguments, f"view_{corner}",
                dict(common, VIEWS_SIDE="view", VIEWS_MODEL=os.path.join(arguments.views, model),
                     VIEWS_WRAPPER=wrapper))
        sessions = {key: future.result() for key, future in sessions.items()}

    rows = []
    faults = []
    timed = set()
    for check, corner, _, _ in checks:
        flat, references = sessions[("flat", corner)]
        view, _ = sessions[("view", corner)]

        # The flat block's budgets count from a register's clock pin, late
        # for setup and early for hold, and the model's from the ideal edge.
        timed |= {port for port, _ in set(flat) | set(view)}
        for key in sorted(set(flat) | set(view)):
            port, clock = key
            if port in arguments.skip:
                continue
            if key not in flat or key not in view:
                side = "the model" if key in view else "the flat block"
                faults.append(f"{port} is timed on {clock} in {side} only, at {corner}")
                continue
            direction, flat_setup, flat_hold = flat[key]
            _, view_setup, view_hold = view[key]
            if clock not in references:
                fail(f"no reference arrival of {clock} in the flat {corner} session")
            _, early, late = references[clock]
            if check == "setup":
                flat_slack, view_slack = flat_setup, view_setup
                offset = -late if direction == "input" else late
            else:
                flat_slack, view_slack = flat_hold, view_hold
                offset = early if direction == "input" else -early
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                side = "the model" if view_slack is not None else "the flat block"
                faults.append(f"{port} has a {check} check in {side} only")
                continue
            view_slack += offset
            difference = (view_slack - flat_slack) * 1000
            rows.append((check, corner, port, group_of(port), flat_slack, view_slack, difference, clock))
            if abs(difference) > tolerances[check]:
                faults.append(f"{port} {check}: model {view_slack:+.4f} ns, flat {flat_slack:+.4f} ns, "
                              f"{difference:+.1f} ps")
        for clock, (pin, early, late) in sorted(references.items()):
            print(f"{corner}: {clock} budgets count from {pin}, early {early:.4f} ns, late {late:.4f} ns")

    # Report
    models = [digest(os.path.join(arguments.views, model)) for _, _, _, model in checks]
    lines = [f"Views of the {arguments.revision} revision against sign-off, mode {arguments.mode}",
             f"  views   {arguments.views} (slow model {models[0]}, fast model {models[1]})",
             f"  flat    {arguments.netlist} ({digest(arguments.netlist)}) with the SPEF of {arguments.signoff}",
             f"  sdc     {arguments.sdc}",
             f"  tolerance {arguments.setup_tolerance_ps:g} ps for setup, {arguments.hold_tolerance_ps:g} ps "
             "for hold, on every port",
             "",
             f"  {'check':<6} {'group':<7} {'ports':>5} {'flat worst':>11} {'model worst':>12} "
             f"{'difference':>11} {'largest port difference':>32}"]
    for check in ("setup", "hold"):
        for group in GROUPS:
            members = [row for row in rows if row[0] == check and row[3] == group]
            if not members:
                lines.append(f"  {check:<6} {group:<7} {0:>5} {'-':>11} {'-':>12} {'-':>11}")
                continue
            flat_worst = min(row[4] for row in members)
            view_worst = min(row[5] for row in members)
            largest = max(members, key=lambda row: abs(row[6]))
            count = len({row[2] for row in members})
            lines.append(f"  {check:<6} {group:<7} {count:>5} {flat_worst:>+11.4f} {view_worst:>+12.4f} "
                         f"{(view_worst - flat_worst) * 1000:>+8.1f} ps {largest[6]:>+8.1f} ps {largest[2]:>20}")
    others = sorted({row[2] for row in rows if row[3] is None})
    if others:
        lines.append(f"  also compared, in no group: {' '.join(others)}")
    if arguments.skip:
        lines.append(f"  not compared, timed only by an exception: {' '.join(arguments.skip)}")
    untimed = [port for port in ports if port not in timed]
    if untimed:
        lines.append(f"  no path within one clock on either side (clocks, constants, unread): {' '.join(untimed)}")
    port_lines = ["", f"  {'check':<6} {'port':<14} {'clock':<6} {'flat':>9} {'model':>9} {'difference':>11}"]
    for check, _, port, _, flat_slack, view_slack, difference, clock in rows:
        port_lines.append(f"  {check:<6} {port:<14} {clock:<6} {flat_slack:>+9.4f} {view_slack:>+9.4f} "
                          f"{difference:>+8.1f} ps")

    # Verdict
    if not rows:
        faults.append("no port was compared")
    compared = len({row[2] for row in rows})
    largest = {check: max((abs(row[6]) for row in rows if row[0] == check), default=0.0)
               for check in tolerances}
    ending = [""] + [f"fault: {fault}" for fault in faults]
    ending.append(f"OWN {'FAIL' if faults else 'PASS'} views_check {arguments.revision} {arguments.mode}: "
                  f"{compared} ports, "
                  f"largest difference {largest['setup']:.1f} ps in setup and {largest['hold']:.1f} ps in hold "
                  f"(tolerance {tolerances['setup']:g} and {tolerances['hold']:g} ps)"
                  + (f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ""))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines + port_lines + ending) + "\n")
    print("\n".join(lines + ending))
    print(f"report: {arguments.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
