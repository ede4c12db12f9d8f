#!/usr/bin/env python3
"""Scan chains of a flat netlist."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
AND_MASTERS = re.compile(r"__and2_\d+$")
BUFFER_MASTERS = re.compile(r"__(buf|bufbuf|clkbuf)_\d+$|__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER_MASTERS = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
SCAN_FLOP_MASTERS = re.compile(r"__s(e)?df\w*_\d+$")
CLOCK_GATE_MASTERS = re.compile(r"__s?dlclkp\w*_\d+$")
PLAIN_FLOP_MASTERS = re.compile(r"__(e)?df\w*_\d+$|__dl[xr]\w*_\d+$")


class NetlistError(Exception):
    pass


class Netlist:
    """Cells, pins and nets of one flat module."""

    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.aliases = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "assign":
                self.add_alias(statement)
                continue
            if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, words[1])
                continue
            self.add_instance(statement)

    def add_alias(self, statement):
        """A port that the netlist writer joins to a net by name alone."""
        match = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"assign statements other than a plain alias are not traced: {statement.strip()[:80]}")
        target, source = (name.strip() for name in match.groups())
        self.aliases[source].append(target)

    def declare_ports(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
        names = (match.group(3) if match else rest).replace(",", " ").split()
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def add_instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read the statement {statement.strip()[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        self.masters[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()])*?)\s*\)", body):
            nets = [net.strip() for net in expression.strip("{} \n").split(",") if net.strip()]
            output = pin in OUTPUT_PINS
            for net in nets:
                if re.match(r"\d+'[bh]", net):
                    continue
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if len(nets) == 1:
                self.pins[name][pin] = nets[0]


def split_statements(text):
    """Statements ended by semicolons, with escaped names kept whole."""
    statements = []
    current = []
    for token in re.findall(r"\\\S+\s|;|[^\\;]+", text):
        if token == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(token)
    return statements


def is_buffer(master):
    return BUFFER_MASTERS.search(master) is not None


def is_inverter(master):
    return INVERTER_MASTERS.search(master) is not None


def is_scan_flop(master):
    return SCAN_FLOP_MASTERS.search(master) is not None


def next_stops(netlist, net, inverted):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for alias in netlist.aliases.get(net, []):
            pending.append((alias, inverted))
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.masters[inst]
            if is_scan_flop(master) and pin == "SCD":
                stops.append(("flop", inst, inverted))
            elif is_buffer(master) and pin == "A":
                # Antenna repair leaves some buffers with an open output
                if "X" in netlist.pins[inst]:
                    pending.append((netlist.pins[inst]["X"], inverted))
            elif is_inverter(master) and pin == "A":
                if "Y" in netlist.pins[inst]:
                    pending.append((netlist.pins[inst]["Y"], not inverted))
            elif is_scan_out_gate(netlist, inst, master, pin):
                pending.append((netlist.pins[inst]["X"], inverted))
    return stops


def is_scan_out_gate(netlist, inst, master, pin):
    """The AND gate that passes a chain's end to scan_out only in shift."""
    if AND_MASTERS.search(master) is None or pin != "A":
        return False
    net = netlist.pins[inst].get("B")
    inverted = False
    while net is not None and net != "scan_en":
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        driver_master = netlist.masters[driver[0]]
        if is_inverter(driver_master):
            inverted = not inverted
        elif not is_buffer(driver_master):
            return False
        net = netlist.pins[driver[0]].get("A")
    return net == "scan_en" and not inverted


class ClockTrees:
    """Clock root of each flop, found by walking back through the tree."""

    def __init__(self, netlist, root_patterns):
        self.netlist = netlist
        self.root_patterns = root_patterns
        self.matched = set()
        self.cache = {}

    def root(self, net):
        path = []
        inverted = False
        while True:
            if net in self.cache:
                root, tail_inverted = self.cache[net]
                inverted ^= tail_inverted
                break
            path.append((net, inverted))
            if net in self.netlist.inputs:
                root = f"port {net}"
                self.cache[net] = (root, False)
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                root = f"undriven net {net}"
                self.cache[net] = (root, False)
                break
            inst = driver[0]
            master = self.netlist.masters[inst]
            if any(fnmatch.fnmatchcase(inst, pattern) for pattern in self.root_patterns):
                root = inst
                self.matched.add(root)
                self.cache[net] = (root, False)
                break
            pins = self.netlist.pins[inst]
            if CLOCK_GATE_MASTERS.search(master):
                net = pins["CLK"]
            elif is_buffer(master):
                net = pins["A"]
            elif is_inverter(master):
                net = pins["A"]
                inverted = not inverted
            else:
                root = f"{master} {inst}"
                self.cache[net] = (root, False)
                break

        # Remember the parity from each net of the path to the root
        for visited, parity in path:
            self.cache[visited] = (root, inverted ^ parity)
        return root, inverted


def trace(netlist, trees, index):
    """One chain from its scan input to its scan output."""
    flops = []
    problems = []
    output_inverted = False
    visited = set()
    stops = next_stops(netlist, f"scan_in[{index}]", False)
    while True:
        if len(stops) != 1:
            where = f"Q of {flops[-1][0]}" if flops else f"scan_in[{index}]"
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            problems.append(f"{where} reaches {len(stops)} scan inputs or outputs ({found})")
            break
        kind, name, inverted = stops[0]
        if kind == "port":
            output_inverted = inverted
            if name != f"scan_out[{index}]":
                problems.append(f"chain ends at {name}, not at scan_out[{index}]")
            break
        if name in visited:
            problems.append(f"chain loops back to {name}")
            break
        visited.add(name)
        root, clock_inverted = trees.root(netlist.pins[name].get("CLK", ""))
        if root not in trees.matched:
            problems.append(f"{name} is clocked from {root}, not from a clock root")
        flops.append((name, inverted, root + (" inverted" if clock_inverted else "")))
        stops = next_stops(netlist, netlist.pins[name].get("Q", ""), inverted)

    # Keep each chain on one clock tree
    counts = defaultdict(int)
    for _, _, tree in flops:
        counts[tree] += 1
    if len(counts) > 1:
        listed = ", ".join(f"{tree} ({count} flops)" for tree, count in sorted(counts.items()))
        problems.append(f"chain mixes clock trees: {listed}")
    return flops, output_inverted, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-root", action="append", default=[],
                        help="instance pattern of a clock tree root")
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    options = parser.parse_args()

    # Read the netlist
    try:
        netlist = Netlist(options.netlist)
    except OSError as error:
        print(f"Scan chains: cannot read {options.netlist}: {error.strerror}")
        print("FAIL")
        return 1
    except NetlistError as error:
        print(f"Scan chains: {options.netlist}: {error}")
        print("FAIL")
        return 1
    scan_flops = {name for name, master in netlist.masters.items() if is_scan_flop(master)}
    plain_flops = sorted(name for name, master in netlist.masters.items()
                         if PLAIN_FLOP_MASTERS.search(master) and not is_scan_flop(master))
    chain_count = len([port for port in netlist.inputs if port.startswith("scan_in[")])
    print(f"Scan chains: {len(netlist.masters)} cells, {len(scan_flops)} scan flops, "
          f"{chain_count} scan inputs in {options.netlist}")

    # Trace every chain
    trees = ClockTrees(netlist, options.clock_root)
    failed = False
    chained = set()
    plusargs = []
    lengths = []
    found = 0
    for index in range(chain_count):
        flops, inverted, problems = trace(netlist, trees, index)
        chained.update(name for name, _, _ in flops)
        tree = ", ".join(sorted({tree for _, _, tree in flops})) or "none"
        print(f"Scan chains: chain {index}: {len(flops)} flops, clock tree {tree}"
              + (", output inverted" if inverted else ""))
        if flops:
            found += 1
            print(f"Scan chains:   first {flops[0][0]}, last {flops[-1][0]}")
        else:
            problems.append("no scan flop on the chain")
        for problem in problems:
            print(f"Scan chains:   error: {problem}")
            failed = True
        lengths.append(len(flops))
        plusargs.append(f"+chain_length_{index}={len(flops)}")
        plusargs.append(f"+chain_inverted_{index}={int(inverted)}")

    # Account for every flop
    if found == 0:
        print("Scan chains: error: no chain found")
        failed = True
    unchained = sorted(scan_flops - chained)
    if unchained:
        print(f"Scan chains: error: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        failed = True
    if plain_flops:
        print(f"Scan chains: error: {len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
        failed = True
    print(f"Scan chains: {found} chains, {sum(lengths)} flops, longest {max(lengths, default=0)}")

    if failed:
        print("FAIL")
        return 1
    with open(options.args, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
