#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xcheck.py   unknown control outputs after reset, RTL and netlists
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", required=True, metavar="LABEL=SOURCES",
                        help="a label and its sources, a netlist or '-f LIST'")
    parser.add_argument("--simulator", required=True,
                        help="command with {sources}, {top} and {seed}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="npdfe_xcheck_tb")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    failures = []
    for design in arguments.design:
        label, sources = design.split("=", 1)
        inputs = [word for word in shlex.split(sources) if word != "-f"]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            print(f"{label:<12} missing {missing[0]}")
            failures.append(f"{label} not run")
            continue

        for path in inputs:
            if path.endswith(".v"):
                with open(path, "rb") as netlist:
                    print(f"{label:<12} {path}, sha256 {hashlib.sha256(netlist.read()).hexdigest()[:12]}")

        for seed in arguments.seeds:
            command = shlex.split(arguments.simulator.format(
                sources=f"{sources} {arguments.bench}", top=arguments.top, seed=seed))
            log_path = os.path.join(arguments.work, f"xcheck_{label}_{seed}.log")
            with open(log_path, "w") as log:
                try:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "time-out"
            with open(log_path) as log:
                lines = log.read().splitlines()
            verdicts = [line for line in lines if line.startswith("XCHECK ")]
            unknown = [line for line in lines if " unknown " in line and line[:1].isdigit()]
            verdict = verdicts[-1] if verdicts else f"no verdict, exit {code} ({log_path})"
            print(f"{label:<12} {seed:>4}  {verdict}")
            for line in unknown[:5]:
                print(f"{'':<18}   {line}")
            if code != 0 or not verdict.startswith("XCHECK PASS"):
                failures.append(f"{label} seed {seed}")

    labels = ", ".join(design.split("=", 1)[0] for design in arguments.design)
    if failures:
        print(f"OWN FAIL xcheck unknown or not run: {', '.join(failures)}")
        sys.exit(1)
    seeds = ", ".join(str(seed) for seed in arguments.seeds)
    print(f"OWN PASS xcheck no unknown control output after reset: {labels}, seeds {seeds}")


if __name__ == "__main__":
    main()
