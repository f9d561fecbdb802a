#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# auto_count.py   automotive hold and slew misses against the ECO budget
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"OWN FAIL auto_count {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("--tool", required=True, help="layout tool command with {script}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        fail(f"database {arguments.database} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    spefs = [arguments.spef_slow, arguments.spef_fast]
    if any(spefs) and not all(path and os.path.isfile(path) for path in spefs):
        print("Sign-off SPEF of one corner is missing, so neither is used")
        arguments.spef_slow = arguments.spef_fast = ""

    # One session for each mode
    counts = {}
    endpoints = set()
    nets = set()
    instances = None
    parasitics = None
    for mode in arguments.modes:
        environment = dict(os.environ, OWN_DB=arguments.database, OWN_MODE=mode,
                           OWN_SPEF_SLOW=arguments.spef_slow, OWN_SPEF_FAST=arguments.spef_fast,
                           OWN_HOLD_UNCERTAINTY=str(arguments.hold_uncertainty),
                           OWN_MAX_TRANSITION=str(arguments.max_transition),
                           OWN_WORK=arguments.work)
        log_path = os.path.join(arguments.work, f"auto_count_{mode}.log")
        command = shlex.split(arguments.tool.format(script=arguments.script))
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=900)
        with open(log_path) as log:
            text = log.read()
        if "OWN unrouted" in text:
            fail(f"{arguments.database} has no routed wires")
        found = re.findall(r"^OWN (hold|slew) (slow|fast)(?: (consumer|automotive))? (\d+)$", text, re.M)
        if result.returncode != 0 or len(found) != 6:
            fail(f"the {mode} session failed (exit {result.returncode}, {log_path})")
        for kind, corner, figure, count in found:
            counts[(mode, kind, corner, figure or "automotive")] = int(count)
        endpoints.update(re.findall(r"^OWN hold_endpoint \w+ (\S+)$", text, re.M))
        nets.update(re.findall(r"^OWN slew_net \w+ (\S+)$", text, re.M))
        instances = int(re.search(r"^OWN instances (\d+)$", text, re.M).group(1))
        parasitics = re.search(r"^OWN parasitics (.*)$", text, re.M).group(1)

    # Counts
    with open(arguments.database, "rb") as database:
        digest = hashlib.sha256(database.read()).hexdigest()[:12]
    print(f"Automotive figures on {arguments.database} (sha256 {digest}), parasitics: {parasitics}")
    automotive = f"hold {arguments.hold_uncertainty * 1000:.0f} ps"
    print(f"  {'mode':<6} {'corner':<6} {'hold (SDC)':>10} {automotive:>11} {'slew nets':>10}")
    for mode in arguments.modes:
        for corner in ("slow", "fast"):
            print(f"  {mode:<6} {corner:<6} {counts[(mode, 'hold', corner, 'consumer')]:>10} "
                  f"{counts[(mode, 'hold', corner, 'automotive')]:>11} "
                  f"{counts[(mode, 'slew', corner, 'automotive')]:>10}")
    for name in sorted(endpoints)[:10]:
        print(f"  hold endpoint {name}")
    for name in sorted(nets)[:10]:
        print(f"  net over {arguments.max_transition:g} ns {name}")

    total = len(endpoints) + len(nets)
    budget = arguments.budget_pct / 100.0 * instances
    summary = (f"{len(endpoints)} hold endpoints at {arguments.hold_uncertainty * 1000:.0f} ps and "
               f"{len(nets)} nets over {arguments.max_transition:g} ns, {total} against "
               f"{budget:.0f} ({arguments.budget_pct:g} % of {instances:,} instances), "
               f"{os.path.basename(arguments.database)}")
    if total > budget:
        fail(summary)
    print(f"OWN PASS auto_count {summary}")


if __name__ == "__main__":
    main()
