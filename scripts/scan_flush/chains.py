"""Scan chain tracing over a flat netlist's connectivity."""

import fnmatch
import re
from collections import defaultdict

AND_MASTERS = re.compile(r"__and2_\d+$")
BUFFER_MASTERS = re.compile(r"__(buf|bufbuf|clkbuf)_\d+$|__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER_MASTERS = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP_MASTERS = re.compile(r"__s(e)?df\w*_\d+$")
CLOCK_GATE_MASTERS = re.compile(r"__s?dlclkp\w*_\d+$")


class Connectivity:
    """Cells, pins and nets: masters, pins, loads, drivers, aliases, inputs and outputs."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.aliases = defaultdict(list)
        self.inputs = set()
        self.outputs = set()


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
