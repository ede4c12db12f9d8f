#!/usr/bin/env python3
"""Scan chains of a flat netlist."""

import argparse
import re
import sys

from chains import ClockTrees, Connectivity, is_scan_flop, trace

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
PLAIN_FLOP_MASTERS = re.compile(r"__(e)?df\w*_\d+$|__dl[xr]\w*_\d+$")


class NetlistError(Exception):
    pass


class Netlist(Connectivity):
    """Cells, pins and nets of one flat module."""

    def __init__(self, path):
        super().__init__()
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
