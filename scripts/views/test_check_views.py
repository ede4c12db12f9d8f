#!/usr/bin/env python3
"""Run the view check on small made-up views, good and spoiled."""

import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

from pin_order import table_text

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "kotka_spi4"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# Pins of the made-up block: name, direction, layer, box in nm
PINS = [
    ("clk_lane", "INPUT", "met2", (49930, 0, 50070, 485)),
    ("clk_ring", "INPUT", "met2", (20930, 49515, 21070, 50000)),
    ("serdes_rx_symbols[0]", "INPUT", "met3", (0, 30850, 800, 31150)),
    ("ring_out_data[0]", "OUTPUT", "met2", (30930, 49515, 31070, 50000)),
]
STRAP = ("VDD", "met5", (0, 20000, 100000, 21600))
DIE = (0, 0, 100000, 50000)
GDS_LAYERS = {"met2": 69, "met3": 70, "met5": 72}


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {DESIGN} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[2]} {DIE[3]} ) ;", "",
             f"PINS {len(PINS) + 1} ;"]
    name, layer, (x1, y1, x2, y2) = STRAP
    lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT",
              f"        + LAYER {layer} ( {x1 - x1} {y1 - y1} ) ( {x2 - x1} {y2 - y1} )",
              f"        + FIXED ( {x1} {y1} ) N ;"]
    for name, direction, layer, (x1, y1, x2, y2) in PINS:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )",
                  f"        + PLACED ( {cx} {cy} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def um(value):
    return f"{value / 1000:g}"


def write_lef(path, pins=PINS):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {DESIGN}", f"  FOREIGN {DESIGN} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(DIE[2])} BY {um(DIE[3])} ;"]
    for name, direction, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {' '.join(um(value) for value in box)} ;", "    END",
                  f"  END {name}"]
    name, layer, box = STRAP
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", f"      LAYER {layer} ;",
              f"        RECT {' '.join(um(value) for value in box)} ;", "    END", f"  END {name}", "  OBS"]
    for layer in ("met1", "met2", "met3", "met4"):
        lines += [f"    LAYER {layer} ;"]
        cuts = [box for _, _, pin_layer, box in pins if pin_layer == layer]
        region = db.Region(db.Box(*DIE))
        for box in cuts:
            region -= db.Region(db.Box(*box).enlarged(400, 400))
        for shape in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = shape.bbox()
            lines += [f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"]
    lines += ["  END", f"END {DESIGN}", "END LIBRARY"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(DESIGN)
    for name, _, layer, box in PINS + [(STRAP[0], None, STRAP[1], STRAP[2])]:
        number = GDS_LAYERS[layer]
        shape = db.Box(*box)
        top.shapes(layout.layer(number, 16)).insert(shape)
        top.shapes(layout.layer(number, 20)).insert(shape)
        top.shapes(layout.layer(number, 5)).insert(db.Text(name, db.Trans(shape.center().x, shape.center().y)))
    layout.write(path)


def write_liberty(path, corner):
    pins = []
    for name, direction, _, _ in PINS:
        timing = ""
        if name.startswith("serdes"):
            timing = 'timing() { related_pin : "clk_lane"; timing_type : setup_rising; ' \
                     'rise_constraint(scalar) { values("0.1"); } }'
        elif name.startswith("ring"):
            timing = 'timing() { related_pin : "clk_ring"; timing_type : rising_edge; ' \
                     'cell_rise(scalar) { values("1.0"); } }'
        pins.append(f'    pin("{name}") {{ direction : {direction.lower()}; {timing} }}')
    text = (f"library ({DESIGN}_{corner}) {{\n  time_unit : \"1ns\";\n  cell ({DESIGN}) {{\n"
            + "\n".join(pins) + "\n  }\n}\n")
    with open(path, "w") as out:
        out.write(text)


def write_netlist(path):
    names = [name for name, _, _, _ in PINS]
    bases = sorted({name.split("[")[0] for name in names})
    lines = [f"module {DESIGN} ({', '.join(bases)});"]
    for name, direction, _, _ in PINS:
        base = name.split("[")[0]
        width = " [0:0]" if "[" in name else ""
        lines.append(f" {direction.lower()}{width} {base};")
    lines += ["", " wire net_1;", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def make_views(folder):
    views = os.path.join(folder, "views")
    os.makedirs(views)
    write_def(os.path.join(folder, "final.def"))
    write_netlist(os.path.join(folder, "final.v"))
    shutil.copy(os.path.join(folder, "final.v"), os.path.join(views, f"{DESIGN}.v"))
    write_lef(os.path.join(views, f"{DESIGN}.lef"))
    write_gds(os.path.join(views, f"{DESIGN}.gds"))
    for corner in CORNERS:
        write_liberty(os.path.join(views, f"{DESIGN}_{corner}.lib"), corner)
        with open(os.path.join(views, f"{DESIGN}_{corner}.spef"), "w") as spef:
            spef.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{DESIGN}"\n')
    for mode in ("func", "shift"):
        with open(os.path.join(views, f"{DESIGN}_{mode}.sdc"), "w") as sdc:
            sdc.write("# Made-up constraints\ncreate_clock -name clk_lane -period 10 [get_ports clk_lane]\n")
    text, _, _ = table_text(os.path.join(folder, "final.def"))
    with open(os.path.join(folder, "pin_order.rst"), "w") as table:
        table.write(text)
    return views


def run_check(folder, views):
    command = [sys.executable, os.path.join(HERE, "check_views.py"), "--views", views, "--design", DESIGN,
               "--def", os.path.join(folder, "final.def"), "--netlist", os.path.join(folder, "final.v"),
               "--pin-table", os.path.join(folder, "pin_order.rst")]
    for corner in CORNERS:
        command += ["--corner", corner]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = []

    # Spoil one view at a time
    def moved_pin(views):
        pins = list(PINS)
        name, direction, layer, (x1, y1, x2, y2) = pins[2]
        pins[2] = (name, direction, layer, (x1, y1 + 460, x2, y2 + 460))
        write_lef(os.path.join(views, f"{DESIGN}.lef"), pins)

    def deleted_pin(views):
        write_lef(os.path.join(views, f"{DESIGN}.lef"), PINS[:-1])

    def unparsed_line(views):
        path = os.path.join(views, f"{DESIGN}.lef")
        with open(path) as lef:
            lines = lef.read().splitlines()
        lines.insert(9, "  PROPERTY shape_tag 1 ;")
        with open(path, "w") as lef:
            lef.write("\n".join(lines) + "\n")

    def missing_model(views):
        os.remove(os.path.join(views, f"{DESIGN}_{CORNERS[1]}.lib"))

    def wrong_clock(views):
        path = os.path.join(views, f"{DESIGN}_{CORNERS[0]}.lib")
        with open(path) as lib:
            text = lib.read()
        with open(path, "w") as lib:
            lib.write(text.replace('related_pin : "clk_ring"', 'related_pin : "clk_lane"'))

    def variable_in_sdc(views):
        with open(os.path.join(views, f"{DESIGN}_func.sdc"), "a") as sdc:
            sdc.write("set_load $port_load [all_outputs]\n")

    cases = [("good views", None, 0), ("LEF pin moved", moved_pin, 1), ("LEF pin deleted", deleted_pin, 1),
             ("LEF line unparsed", unparsed_line, 1), ("ff model missing", missing_model, 1),
             ("ring port on the lane clock", wrong_clock, 1), ("variable left in the SDC", variable_in_sdc, 1)]
    passed = failed = 0
    for label, spoil, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            views = make_views(folder)
            if spoil:
                spoil(views)
            code, output = run_check(folder, views)
        verdict = "passed" if code == expected else "FAILED"
        print(f"View check test, {label}: exit {code}, {expected} expected, {verdict}")
        if code == expected:
            passed += 1
        else:
            failed += 1
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
