#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# idle_power.py   idle against full-load standard-cell power of the workload
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

WINDOWS = {"load": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
LIMIT_S = 900
SAIF_ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(T\w+ \d+\))*)\)$", re.M)


def fail(message):
    print(f"OWN FAIL idle_power {message}")
    sys.exit(1)


# Wall time of each run, by the name of its log
run_times = {}


def run(command, log_path, timeout=LIMIT_S, environment=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(log_path)} ran past {timeout} s")
    run_times[os.path.basename(log_path)] = time.monotonic() - start
    with open(log_path) as log:
        return result.returncode, log.read()


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# The timer keeps brackets escaped in names that the netlist escapes, and
# reads every other character as it stands.
def saif_escape(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


def pin_activity(net_saif, netlist, top, dut, pin_saif):
    """Rewrites a SAIF of nets as one of cell pins.

    The timer matches only names of pins, and inside a flat netlist a net is
    no pin, so every pin on the net gets the net's counts."""
    with open(net_saif) as source:
        text = source.read()
    durations = {re.sub(r"\\(.)", r"\1", match.group(1)): match.group(2)
                 for match in SAIF_ENTRY.finditer(text)}
    header = text[:text.index("(INSTANCE")]
    duration = int(re.search(r"\(DURATION (\d+)\)", header).group(1))
    timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", header)
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]

    with open(pin_saif, "w") as out:
        out.write(header)
        scopes = [top] + dut.split(".")
        out.write("".join(f"(INSTANCE {scope}\n" for scope in scopes) + "(NET\n")
        for port, (_direction, _width) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if bit in durations:
                    out.write(f"({saif_escape(bit)} {durations[bit]})\n")
        out.write(")\n")
        for name, (_cell, connections) in netlist.instances.items():
            lines = []
            for pin, nets in connections.items():
                if len(nets) == 1 and nets[0] in durations:
                    lines.append(f"({pin} {durations[nets[0]]})")
            if lines:
                out.write(f"(INSTANCE {saif_escape(name)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n" * (len(scopes) + 1))
    return duration * int(timescale.group(1)) * unit_ns


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--label", required=True, help="what the figure rests on")
    parser.add_argument("--bench", required=True, help="bench sources")
    parser.add_argument("--bench-top", default="npdfe_tb")
    parser.add_argument("--dut", default="dut", help="the block's instance path in the bench, dotted")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--simulator", required=True, help="command with {sources}, {top}, {seed}")
    parser.add_argument("--activity", required=True,
                        help="command with {activity}, {from_tick} and {to_tick} as well")
    parser.add_argument("--tick-ns", type=float, required=True)
    parser.add_argument("--power", required=True, help="command with {script}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", default="npdfe")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.spef]:
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # The flow may rewrite the netlist and sign-off empty its folder while
    # the runs go on, so they all read copies taken now.
    netlist_path = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist_path)
    with open(netlist_path, "rb") as copy:
        digest = hashlib.sha256(copy.read()).hexdigest()[:12]
    if arguments.spef:
        spef_path = os.path.join(arguments.work, os.path.basename(arguments.spef))
        try:
            shutil.copyfile(arguments.spef, spef_path)
            arguments.spef = spef_path
        except FileNotFoundError:
            print(f"Sign-off SPEF {arguments.spef} was removed meanwhile and is not used")
            arguments.spef = ""
    sources = f"{netlist_path} {arguments.bench}"
    plusargs = shlex.split(arguments.plusargs)

    # Workload run, for its verdict and its windows
    command = shlex.split(arguments.simulator.format(
        sources=sources, top=arguments.bench_top, seed=arguments.seed)) + plusargs
    code, text = run(command, os.path.join(arguments.work, "workload.log"))
    lines = [line for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the workload run on {arguments.netlist} did not pass (exit {code})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}")

    # Both windows at once
    processes = {}
    for window, (start_name, end_name) in WINDOWS.items():
        start_ns = float(figures[start_name])
        end_ns = float(figures[end_name])
        activity = os.path.join(arguments.work, f"{window}.nets.saif")
        if os.path.exists(activity):
            os.remove(activity)
        command = shlex.split(arguments.activity.format(
            sources=sources, top=arguments.bench_top, seed=arguments.seed, activity=activity,
            scope=f"{arguments.bench_top}.{arguments.dut}",
            from_tick=round(start_ns / arguments.tick_ns), to_tick=round(end_ns / arguments.tick_ns)))
        log = open(os.path.join(arguments.work, f"{window}.activity.log"), "w")
        processes[window] = (subprocess.Popen(command + plusargs, stdout=log, stderr=subprocess.STDOUT),
                             log, activity, start_ns, end_ns, time.monotonic())

    netlist = Netlist(netlist_path)

    # Each run within its own limit
    running = dict(processes)
    while running:
        time.sleep(0.5)
        for window, (process, log, _activity, _start_ns, _end_ns, started) in list(running.items()):
            if process.poll() is not None:
                run_times[f"{window}.activity.log"] = time.monotonic() - started
                log.close()
                del running[window]
            elif time.monotonic() - started > LIMIT_S:
                for other in running.values():
                    other[0].kill()
                fail(f"the {window} activity run ran past {LIMIT_S} s")

    power = {}
    for window, (process, _log, activity, start_ns, end_ns, _started) in processes.items():
        # The run is cut at the end of the window, so its exit code is not
        # a verdict; the dump's length is checked instead.
        if not os.path.isfile(activity):
            fail(f"the {window} activity run wrote no dump (exit {process.returncode})")
        pin_saif = os.path.join(arguments.work, f"{window}.pins.saif")
        length_ns = pin_activity(activity, netlist, arguments.bench_top, arguments.dut, pin_saif)
        if abs(length_ns - (end_ns - start_ns)) > 1.0:
            fail(f"the {window} dump covers {length_ns:.1f} ns, not {end_ns - start_ns:.1f} ns")

        # A SPEF of another layout is dropped, and both windows then go
        # without wires.
        while True:
            environment = dict(os.environ,
                               OWN_POWER_LIBS=arguments.libs,
                               OWN_POWER_NETLIST=netlist_path, OWN_POWER_TOP=arguments.top,
                               OWN_POWER_SDC=arguments.sdc, OWN_POWER_SPEF=arguments.spef,
                               OWN_POWER_SAIF=pin_saif,
                               OWN_POWER_SCOPE="/".join([arguments.bench_top] + arguments.dut.split(".")))
            command = shlex.split(arguments.power.format(script=arguments.script))
            code, text = run(command, os.path.join(arguments.work, f"{window}.power.log"),
                             environment=environment)
            if "OWN parasitics mismatch" not in text:
                break
            print("Sign-off SPEF belongs to another layout and is not used")
            arguments.spef = ""
        groups = {name: float(value) for name, value in re.findall(r"^OWN power (\w+)\s+(\S+)$", text, re.M)}
        annotated = re.search(r"^saif\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if code != 0 or len(groups) != 6 or not annotated or not unannotated:
            fail(f"the {window} power run failed (exit {code}, {window}.power.log)")
        share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        if share < 0.95:
            fail(f"only {share:.1%} of the pins have {window} activity")
        parasitics = re.search(r"^OWN parasitics (.*)$", text, re.M).group(1)
        cells = groups["total"] - groups["macro"] - groups["pad"]
        power[window] = (start_ns, end_ns, cells, groups, share, parasitics)

    # Verdict
    print(f"Standard-cell power of {arguments.netlist} (sha256 {digest}, {arguments.label}), "
          f"parasitics: {power['load'][5]}")
    print(f"{'window':<6} {'from (ns)':>10} {'to (ns)':>10} {'cells (mW)':>11} {'clock (mW)':>11} "
          f"{'macros (mW)':>12} {'annotated':>10}")
    for window, (start_ns, end_ns, cells, groups, share, _parasitics) in power.items():
        print(f"{window:<6} {start_ns:>10.1f} {end_ns:>10.1f} {cells * 1e3:>11.3f} "
              f"{groups['clock'] * 1e3:>11.3f} {groups['macro'] * 1e3:>12.3f} {share:>10.1%}")
    print(f"Run times (s, limit {LIMIT_S} each): "
          + ", ".join(f"{name[:-4].replace('.', ' ')} {seconds:.0f}" for name, seconds in run_times.items()))
    ratio = 100.0 * power["idle"][2] / power["load"][2]
    summary = (f"idle {power['idle'][2] * 1e3:.3f} mW over load {power['load'][2] * 1e3:.3f} mW "
               f"= {ratio:.1f} % (limit {arguments.limit_pct:g} %, {arguments.label})")
    if ratio > arguments.limit_pct:
        fail(summary)
    print(f"OWN PASS idle_power {summary}")


if __name__ == "__main__":
    main()
