#!/usr/bin/env python3
"""Check the hand-off views against the layout and the netlist."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

from formats import FormatError, liberty_ports, read_def_pins, read_lef, read_liberty, verilog_ports
from pin_order import table_text

# Clock pin of each timed port, first match wins
PORT_CLOCKS = [("ring_*", "clk_ring"), ("serdes_*", "clk_lane"), ("client_*", "clk_lane"), ("rst_n", "clk_lane")]

# Ports that carry no arc in functional mode: clocks, and test ports held by case analysis
UNTIMED_PORTS = ["clk_lane", "clk_ring", "scan_clk", "scan_en", "test_mode", "scan_in*", "scan_out*"]

# Layers that the abstract must obstruct over the die, and those it must leave free
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
FREE_LAYERS = ["met5"]
OBSTRUCTED_SHARE = 0.999

# GDS layer numbers of the metals, with their pin and label datatypes
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_DRAWING = 20
GDS_PIN = 16
GDS_LABEL = 5


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, label, problems):
        if problems:
            self.failures += 1
            print(f"FAIL  {label}: {len(problems)} problems")
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        and {len(problems) - 10} more")
        else:
            print(f"pass  {label}")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def compare_pins(lef, def_pins):
    problems = []
    for name in sorted(set(lef["pins"]) | set(def_pins)):
        if name not in lef["pins"]:
            problems.append(f"{name}: in the DEF, not in the LEF")
            continue
        if name not in def_pins:
            problems.append(f"{name}: in the LEF, not in the DEF")
            continue
        lef_pin, def_pin = lef["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            problems.append(f"{name}: LEF shapes {sorted(lef_pin['shapes'])[:2]} differ from DEF shapes "
                            f"{sorted(def_pin['shapes'])[:2]}")
    return problems


def check_obstructions(lef, die):
    problems = []
    die_area = area(die)
    for layer in OBSTRUCTED_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        share = region.merged().area() / die_area
        if share < OBSTRUCTED_SHARE:
            problems.append(f"{layer}: obstructions cover {share:.4%} of the die, at least {OBSTRUCTED_SHARE:.1%} expected")
    for layer in FREE_LAYERS:
        if lef["obstructions"].get(layer):
            problems.append(f"{layer}: obstructed, but the block leaves it free")

    # Keep every pin clear of the obstructions on its layer
    for name, pin in lef["pins"].items():
        for layer, shape in pin["shapes"]:
            for box in lef["obstructions"].get(layer, []):
                if overlaps(shape, box):
                    problems.append(f"{name}: {layer} pin shape {shape} lies under obstruction {box}")
                    break
    return problems


def check_gds(path, design, lef):
    """Pin shapes and labels of the GDS against the LEF, and met5 against the supply pins."""
    problems = []
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        return [f"top cells {[cell.name for cell in tops]}, expected {design}"]
    top = tops[0]
    pin_shapes = {}
    labels = {}
    for layer, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_PIN)
        if index is not None:
            pin_shapes[layer] = {(box.left, box.bottom, box.right, box.top)
                                 for box in (shape.box for shape in top.shapes(index).each()) if box is not None}
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x, shape.text_pos.y))
    for name, pin in lef["pins"].items():
        for layer, box in pin["shapes"]:
            if box not in pin_shapes.get(layer, set()):
                problems.append(f"{name}: no {layer} pin shape {box} in the GDS")
                break
        found = [label for label in labels.get(name, [])
                 if any(layer == label[0] and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                        for layer, box in pin["shapes"])]
        if not found:
            problems.append(f"{name}: no label inside its pin shapes in the GDS")

    # Every met5 shape must belong to a supply pin
    for layer in FREE_LAYERS:
        drawn = db.Region(top.begin_shapes_rec(layout.layer(GDS_METALS[layer], GDS_DRAWING)))
        pins = db.Region()
        for pin in lef["pins"].values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(db.Box(*box))
        rest = drawn - pins
        if not rest.is_empty():
            problems.append(f"{layer}: {rest.count()} drawn shapes outside the supply pins, first at {rest[0].bbox()}")
    return problems


def check_liberty(path, design, netlist_ports):
    problems = []
    library = read_liberty(path)
    ports = liberty_ports(library, design)
    for name in sorted(set(ports) | set(netlist_ports)):
        if name not in ports:
            problems.append(f"{name}: in the netlist, not in the model")
        elif name not in netlist_ports:
            problems.append(f"{name}: in the model, not in the netlist")
        elif ports[name][0] != netlist_ports[name]:
            problems.append(f"{name}: {ports[name][0]} in the model, {netlist_ports[name]} in the netlist")

    # Time every data port against its clock pin
    for name, (direction, pin) in sorted(ports.items()):
        related = set()
        if pin is not None:
            related = {timing.attribute("related_pin") for timing in pin.children("timing")
                       if timing.attribute("related_pin")}
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in UNTIMED_PORTS):
            continue
        clock = next((clock for pattern, clock in PORT_CLOCKS if fnmatch.fnmatchcase(name, pattern)), None)
        if clock is None:
            problems.append(f"{name}: no expected clock for this port")
        elif related != {clock}:
            problems.append(f"{name}: timed against {sorted(related) or 'nothing'}, expected {clock}")
    return problems, len(ports)


def check_sdc(path):
    problems = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            verb = text.split()[0]
            if verb in ("source", "set", "if", "proc", "foreach", "expr") or "[at_mean_arrival" in text:
                problems.append(f"line {number}: {verb} does not stand alone")
            outside = text
            while "{" in outside and "}" in outside:
                outside = outside[:outside.index("{")] + outside[outside.index("}", outside.index("{")) + 1:]
            if "$" in outside:
                problems.append(f"line {number}: unresolved variable")
    return problems


def check_spef(path, design):
    with open(path) as spef:
        head = [spef.readline() for _ in range(3)]
    if not head[0].startswith("*SPEF") or head[1].split()[:2] != ["*DESIGN", f'"{design}"']:
        return [f"not a SPEF of {design}: {head[:2]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", default=["func", "shift"])
    parser.add_argument("--pin-table", required=True)
    args = parser.parse_args()

    check = Check()
    name = os.path.join(args.views, args.design)
    expected = [name + suffix for suffix in (".gds", ".lef", ".v")]
    expected += [f"{name}_{corner}{suffix}" for corner in args.corner for suffix in (".lib", ".spef")]
    expected += [f"{name}_{mode}.sdc" for mode in sorted(set(args.mode))]
    missing = [path for path in expected + [args.def_path, args.netlist, args.pin_table]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    check.result("every view present", missing)
    if missing:
        print(f"Views check: FAIL, {len(missing)} files missing")
        return 1

    try:
        print("Views check: reading the DEF pins")
        design, die, def_pins = read_def_pins(args.def_path)
        print("Views check: reading the LEF")
        lef = read_lef(name + ".lef")
        check.result("LEF macro name and outline",
                     [] if (lef["name"], lef["size"]) == (args.design, (die[2] - die[0], die[3] - die[1]))
                     else [f"macro {lef['name']} of {lef['size']}, DEF {design} of {die}"])
        check.result(f"LEF pins against the DEF ({len(def_pins)} pins)", compare_pins(lef, def_pins))
        check.result("LEF obstructions", check_obstructions(lef, die))
        print("Views check: reading the GDS")
        check.result("GDS pins and free layers against the LEF", check_gds(name + ".gds", args.design, lef))

        print("Views check: reading the netlists")
        netlist_ports = verilog_ports(args.netlist, args.design)
        view_ports = verilog_ports(name + ".v", args.design)
        check.result("netlist view ports against the final netlist",
                     [] if view_ports == netlist_ports else ["port lists differ"])
        for corner in args.corner:
            print(f"Views check: reading the {corner} model")
            problems, count = check_liberty(f"{name}_{corner}.lib", args.design, netlist_ports)
            check.result(f"{corner} model ports and clocks against the netlist ({count} ports)", problems)
            check.result(f"{corner} SPEF header", check_spef(f"{name}_{corner}.spef", args.design))
        for mode in sorted(set(args.mode)):
            check.result(f"{mode} SDC stands alone", check_sdc(f"{name}_{mode}.sdc"))

        text, _, _ = table_text(args.def_path)
        with open(args.pin_table) as table:
            check.result(f"pin table {args.pin_table} against the DEF",
                         [] if table.read() == text else ["differs from the DEF; run make pin-order"])
    except (FormatError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("Views check: FAIL, a view could not be read")
        return 1

    if check.failures:
        print(f"Views check: FAIL, {check.failures} checks failed")
        return 1
    print("Views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
