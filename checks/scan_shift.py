#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py   scan chains traced in the netlist and shifted in simulation
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CellLibrary, Netlist  # noqa: E402

PATTERN_TAIL = 96


def fail(message):
    print(f"OWN FAIL scan_shift {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads, self.drivers = netlist.loads_and_drivers(library.outputs)
        # A scan output is reached on its own net, or on a net assigned to
        # it. Flops that drive functional outputs too are common.
        self.port_of_net = {}
        for port, (direction, _width) in netlist.ports.items():
            if direction == "output":
                for name in netlist.port_bits(port):
                    self.port_of_net.setdefault(name, []).append(name)
        for port, net in netlist.alias.items():
            self.port_of_net.setdefault(net, []).append(port)

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through buffers."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of_net.get(net, []):
                found.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.netlist.instances[name][0]
                pins = self.netlist.instances[name][1]
                if cell in self.library.buffers or cell in self.library.inverters:
                    source, output = (self.library.buffers.get(cell)
                                      or self.library.inverters[cell])
                    if pin == source and pins.get(output):
                        queue.append((pins[output][0], parity ^ (cell in self.library.inverters)))
                elif cell in self.library.scan_flops and pin == self.library.scan_flops[cell][0]:
                    found.append(("flop", name, parity))
        return found

    def clock_root(self, name):
        """The port that clocks a flop, through buffers and clock gates."""
        cell, pins = self.netlist.instances[name]
        net = pins[self.library.flops[cell]][0]
        for _ in range(200):
            if net in self.netlist.ports:
                return net
            if net not in self.drivers:
                return f"undriven net {net}"
            driver, _pin = self.drivers[net]
            cell, pins = self.netlist.instances[driver]
            if cell in self.library.clock_gates:
                net = pins[self.library.clock_gates[cell][0]][0]
            elif cell in self.library.buffers or cell in self.library.inverters:
                source, _output = (self.library.buffers.get(cell)
                                   or self.library.inverters[cell])
                net = pins[source][0]
            else:
                return f"{cell} {driver}"
        return "a clock loop"

    def chain(self, index):
        """Flops of one chain from scan_in to scan_out, with the inversion."""
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        flops = []
        parity = 0
        net = scan_in
        seen = set()
        while True:
            found = self.reach(net)
            flop_hits = [hit for hit in found if hit[0] == "flop"]
            port_hits = [hit for hit in found if hit[0] == "port" and hit[1].startswith("scan_out[")]
            where = flops[-1] if flops else scan_in
            if len(flop_hits) > 1:
                names = ", ".join(hit[1] for hit in flop_hits[:3])
                return flops, parity, f"forks after {where} into {names}"
            if flop_hits and port_hits:
                return flops, parity, f"forks after {where} into a flop and {port_hits[0][1]}"
            if port_hits:
                if port_hits[0][1] != scan_out:
                    return flops, parity, f"ends on {port_hits[0][1]}"
                return flops, parity ^ port_hits[0][2], None
            if not flop_hits:
                return flops, parity, f"stops after {where} ({len(flops)} flops)"
            _kind, name, inverted = flop_hits[0]
            if name in seen:
                return flops, parity, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            parity ^= inverted
            cell, pins = self.netlist.instances[name]
            output = self.library.scan_flops[cell][1]
            if not pins.get(output):
                return flops, parity, f"{name} has no {output} net"
            net = pins[output][0]


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past 900 s ({log_path})")
    rows = {"clk": [], "hclk": []}
    start = None
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["START"]:
                start = words[1]
            elif words[:2] == ["SHIFT", "DONE"]:
                done = True
            elif words[:1] == ["SHIFT"] and len(words) == 5:
                rows[words[1]].append((words[3], words[4]))
    if result.returncode != 0 or not done or start is None:
        fail(f"the simulation did not finish (exit {result.returncode}, {log_path})")
    return start, rows


def bit(word, index):
    return word[len(word) - 1 - index]


def judge_chain(index, length, parity, rows, other_rows, start_bit):
    """Pattern out after exactly the chain's length, no move on the other clock."""
    inputs = [bit(word_in, index) for word_in, _ in rows]
    outputs = [bit(word_out, index) for _, word_out in rows]
    flip = {"0": "1", "1": "0"}

    def expected(cycle, lag):
        value = inputs[cycle - lag]
        return flip.get(value, value) if parity else value

    def holds(lag):
        return all(outputs[cycle] == expected(cycle, lag) for cycle in range(lag, len(rows)))

    lags = [lag for lag in range(0, len(rows) - PATTERN_TAIL // 2) if holds(lag)]
    measured = ", ".join(str(lag + 1) for lag in lags) if lags else "none"
    problems = []
    if length is None:
        return measured, problems
    if length - 1 not in lags:
        problems.append(f"pattern not seen after {length} cycles (seen after: {measured})")
    unknown = [cycle for cycle in range(length - 1, len(rows)) if outputs[cycle] not in "01"]
    if unknown:
        problems.append(f"scan_out unknown in {len(unknown)} cycles")

    other = [bit(word_out, index) for _, word_out in other_rows]
    if any(value != start_bit for value in other):
        problems.append("scan_out moves on the other clock")
    return measured, problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hclk-chain", type=int, required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {sources}, {top} and {seed}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # The flow may rewrite the netlist meanwhile, so the trace and the shift
    # read one copy of it.
    netlist_path = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist_path)
    with open(netlist_path, "rb") as copy:
        digest = hashlib.sha256(copy.read()).hexdigest()[:12]

    library = CellLibrary(arguments.liberty)
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, library)

    # Trace
    chains = []
    errors = []
    chained = set()
    for index in range(arguments.chains):
        clock = "hclk" if index == arguments.hclk_chain else "clk"
        flops, parity, error = tracer.chain(index)
        roots = {tracer.clock_root(name) for name in flops}
        if error:
            errors.append(f"chain {index} {error}")
        if roots - {clock}:
            wrong = sorted(roots - {clock})
            errors.append(f"chain {index} has flops clocked from {', '.join(wrong[:3])}")
        chains.append((index, clock, flops, parity, error))
        chained.update(flops)
    flops_total = [name for name, (cell, _pins) in netlist.instances.items()
                   if cell in library.flops]

    # Spare flops, known by their names alone, stay off the chains.
    spares = [name for name in flops_total if name.startswith("spare")]
    spares_chained = [name for name in spares if name in chained]
    if spares_chained:
        errors.append(f"{len(spares_chained)} spare flops on a chain, such as {spares_chained[0]}")
    unchained = [name for name in flops_total if name not in chained and not name.startswith("spare")]
    if unchained:
        errors.append(f"{len(unchained)} flops on no chain, such as {unchained[0]}")

    # Simulation, one start state and pattern for each seed
    cycles = max(len(flops) for _i, _c, flops, _p, _e in chains) + PATTERN_TAIL
    print(f"Scan shift of {arguments.netlist} (sha256 {digest}), {cycles} cycles on each clock")
    print(f"{len(spares)} spare flops, left out of the count of chained flops")
    print(f"{'chain':>5}  {'clock':<5}  {'traced':>6}  {'seed':>4}  {'shifted':>8}  result")
    for seed in arguments.seeds:
        command = shlex.split(arguments.simulator.format(
            sources=f"{netlist_path} {arguments.bench}", top="scan_shift_tb", seed=seed))
        command.append(f"+cycles={cycles}")
        log_path = os.path.join(arguments.work, f"scan_shift_{seed}.log")
        start, rows = simulate(command, log_path)

        for index, clock, flops, parity, error in chains:
            other = "hclk" if clock == "clk" else "clk"
            # The clk phase runs first, so the hclk chain must hold its start
            # value through it, and the clk chains their last value after it.
            if clock == "clk":
                held = bit(rows["clk"][-1][1], index)
            else:
                held = bit(start, index)
            length = None if error else len(flops)
            measured, problems = judge_chain(index, length, parity, rows[clock], rows[other], held)
            errors.extend(f"chain {index} seed {seed} {problem}" for problem in problems)
            result = "; ".join(problems) if problems else ("ok" if not error else "not traced")
            print(f"{index:>5}  {clock:<5}  {len(flops):>6}  {seed:>4}  {measured:>8}  {result}")

    if errors:
        for error in errors:
            print(f"  {error}")
        faults = "1 fault" if len(errors) == 1 else f"{len(errors)} faults"
        fail(f"{faults} in {arguments.chains} chains of {arguments.netlist}")
    seeds = ", ".join(str(seed) for seed in arguments.seeds)
    print(f"OWN PASS scan_shift {arguments.chains} chains, {len(chained):,} flops, "
          f"{len(spares)} spare flops left out, {os.path.basename(arguments.netlist)}, seeds {seeds}")


if __name__ == "__main__":
    main()
