#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py   power of a layout by cell group and by unit
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_bank", "FFE banks"),
    ("u_acc", "accumulators"),
    ("u_update", "tap update"),
    ("u_predictor", "predictor and slicer"),
    ("u_writer", "writer"),
    ("u_sequencer", "sequencer"),
    ("u_cdc", "crossing"),
    ("u_ahb", "AHB slave"),
    ("u_training", "training control"),
    ("u_output", "output"),
    ("u_coef", "coefficient memories"),
    ("u_dly", "delay-line memories"),
    ("u_mbist", "self-test controller"),
    ("spare_", "spare cells"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("u_cg_", "root clock gates"),
]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other (port buffers, repair, resets)"


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if "_fill" in cell or "_decap" in cell or "_tie" in cell:
        return "fill and ties"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if "gcp" in cell:
        return "clock gates"
    if re.search(r"_s?dfr|_dll", cell):
        return "flops"
    if "dlygate" in cell:
        return "hold delay cells"
    return "combinational"


def read_activity(path):
    """Toggle rate of each pin, in transitions a second."""
    rates = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"power_breakdown: no activity in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description="power by cell group and unit")
    parser.add_argument("instances", help="TSV: instance, cell, internal, switching, leakage, total (W)")
    parser.add_argument("--activity", help="pin activity of the same run, to split flop power")
    parser.add_argument("--clock-hz", type=float, default=133.333e6)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    with open(arguments.instances) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power_breakdown: {arguments.instances} lacks the columns {sorted(needed)}")

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    total = 0.0
    leakage = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leak, power = (float(row[key]) for key in
                                             ("internal_w", "switching_w", "leakage_w", "total_w"))
        group = group_of(name, cell)
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += power
        unit = units[unit_of(name)]
        unit[0] += power
        if group == "flops":
            unit[1] += power
        elif group in ("clock tree buffers", "clock gates"):
            unit[2] += power
        elif group == "macros":
            unit[3] += power
        total += power
        leakage += leak

    print(arguments.title or f"Power of {arguments.instances}")
    print()
    print(f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>10} {'leakage':>8} "
          f"{'total mW':>9} {'share':>6}")
    for group, (count, internal, switching, leak, power) in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"{group:<22} {count:>7} {internal * 1e3:>9.2f} {switching * 1e3:>10.2f} "
              f"{leak * 1e3:>8.3f} {power * 1e3:>9.2f} {100 * power / total:>5.1f}%")
    print(f"{'total':<22} {len(rows):>7} {'':>9} {'':>10} {leakage * 1e3:>8.3f} {total * 1e3:>9.2f}")

    # Flops by clock and data: the internal energy of a flop whose output
    # does not move is its clock's, and a flop that moves spends the rest
    if arguments.activity:
        rates = read_activity(arguments.activity)
        edges = 2 * arguments.clock_hz
        quiet_energy = []
        flops = []
        for row in rows:
            if group_of(row["instance"], row["cell"]) != "flops":
                continue
            clock = rates.get(row["instance"] + ".CLK")
            output = rates.get(row["instance"] + ".Q")
            if clock is None or output is None:
                sys.exit(f"power_breakdown: no activity on the pins of {row['instance']}")
            flops.append((row, clock, output))
            if clock > 0.95 * edges and output < 1e-3 * edges:
                quiet_energy.append(float(row["internal_w"]) / clock)
        if not quiet_energy:
            sys.exit("power_breakdown: no clocked flop holds its value, so the clock share is unknown")
        quiet_energy.sort()
        per_edge = quiet_energy[len(quiet_energy) // 2]
        clock_part = sum(min(float(row["internal_w"]), clock * per_edge) for row, clock, _ in flops)
        flop_total = sum(float(row["total_w"]) for row, _, _ in flops)
        full = sum(1 for _, clock, _ in flops if clock > 0.95 * edges)
        print()
        print(f"Flops: {len(flops)}, {full} clocked in every cycle. From {len(quiet_energy)} clocked flops "
              f"that hold their value, a clock edge costs {per_edge * 1e15:.1f} fJ.")
        print(f"  clock pins {clock_part * 1e3:.2f} mW, data (internal and output nets) "
              f"{(flop_total - clock_part) * 1e3:.2f} mW, of {flop_total * 1e3:.2f} mW")

    print()
    print(f"{'unit':<38} {'total mW':>9} {'flops':>7} {'clock':>7} {'macros':>7}")
    for unit, (power, flop, clock, macro) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<38} {power * 1e3:>9.2f} {flop * 1e3:>7.2f} {clock * 1e3:>7.2f} {macro * 1e3:>7.2f}")


if __name__ == "__main__":
    main()
