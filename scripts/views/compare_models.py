#!/usr/bin/env python3
"""Compare the models' port timing with the flat timing of the routed block."""

import argparse
import csv
import re
import sys

from formats import FormatError, verilog_ports

INTERFACES = [("serdes_rx_*", "lane input"), ("serdes_tx_*", "lane output"), ("client_tx_*", "client TX input"),
              ("client_rx_*", "client RX output"), ("ring_in_*", "ring input"), ("ring_out_*", "ring output")]
CHECKS = {"setup": "setup", "hold": "hold", "delay_max": "clock to output, max",
          "delay_min": "clock to output, min"}


def write_wrapper(netlist, design, output):
    ports = verilog_ports(netlist, design)
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {design}_wrapper ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  {design} u_block ({connections});")
    lines.append("endmodule")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"compare_models: wrapper with {len(ports)} port bits written to {output}")


def read_table(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise FormatError(f"{path}: no rows")
    return {(row["port"], row["check"], row["derate"]): float(row["value_ns"]) for row in rows}


def interface(port):
    import fnmatch
    for pattern, label in INTERFACES:
        if fnmatch.fnmatchcase(port, pattern):
            return label
    raise FormatError(f"no interface for {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    wrapper = sub.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--output", required=True)
    table = sub.add_parser("table")
    table.add_argument("--work", required=True)
    table.add_argument("--corner", action="append", required=True)
    table.add_argument("--output", required=True)
    table.add_argument("--tolerance", type=float, required=True,
                       help="largest difference in ns allowed with the derates on both sides")
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.design, args.output)
            return 0

        rows = []
        for corner in args.corner:
            flat = read_table(f"{args.work}/flat_{corner}.tsv")
            model = read_table(f"{args.work}/model_{corner}.tsv")
            if set(model) != set(flat):
                raise FormatError(f"{corner}: the model and flat tables time different ports or checks")
            for port, check, derate in model:
                if derate == "none":
                    rows.append((interface(port), port, CHECKS[check], corner, model[(port, check, "none")],
                                 flat[(port, check, "none")], model[(port, check, "derated")],
                                 flat[(port, check, "derated")]))
    except (FormatError, OSError, KeyError) as error:
        sys.exit(f"compare_models: {error}")

    order = [label for _, label in INTERFACES]
    rows.sort(key=lambda row: (order.index(row[0]), list(CHECKS.values()).index(row[2]), row[3]))
    header = ["Interface", "Port", "Arc", "Corner", "Model", "Flat", "Model less flat", "Model, derated",
              "Flat, derated", "Model less flat, derated"]
    lines = [".. list-table:: Port arcs in ns, model against flat timing with the same SPEF",
             "   :header-rows: 1", "", "   * - " + "\n     - ".join(header)]
    print("{:17} {:21} {:21} {:13} {:>7} {:>7} {:>7} {:>7} {:>7} {:>7}".format(
        "interface", "port", "arc", "corner", "model", "flat", "diff", "model-d", "flat-d", "diff-d"))
    worst = {"none": 0.0, "derated": 0.0}
    for label, port, check, corner, model_bare, flat_bare, model_derated, flat_derated in rows:
        figures = [model_bare, flat_bare, model_bare - flat_bare, model_derated, flat_derated,
                   model_derated - flat_derated]
        worst["none"] = max(worst["none"], abs(figures[2]))
        worst["derated"] = max(worst["derated"], abs(figures[5]))
        cells = [label, f"``{port}``", check, corner] + [f"{value:+.3f}" if index in (2, 5) else f"{value:.3f}"
                                                        for index, value in enumerate(figures)]
        lines.append("   * - " + "\n     - ".join(cells))
        print("{:17} {:21} {:21} {:13} {:7.3f} {:7.3f} {:+7.3f} {:7.3f} {:7.3f} {:+7.3f}".format(
            label, port, check, corner, *figures))
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"compare_models: {len(rows)} arcs, largest difference {worst['none']:.3f} ns without derates "
          f"and {worst['derated']:.3f} ns with them, table in {args.output}")

    # Judge the models with the derates on both sides, as the top times them
    if worst["derated"] > args.tolerance:
        print(f"compare_models: FAIL, the models differ from flat timing by more than {args.tolerance:.3f} ns")
        return 1
    print(f"compare_models: PASS, within {args.tolerance:.3f} ns of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
