#!/usr/bin/env python3
"""Copy the top cell's pin shapes onto the drawing layers of a GDS."""

import argparse
import sys

import klayout.db as db

# sky130 metal layers, pin and drawing datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: expected one top cell, found {len(tops)}")
    top = tops[0]

    # Copy each pin shape to the drawing datatype
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
        print(f"gds_pins: {name} {top.shapes(pin).size()} pin shapes")
    if copied == 0:
        sys.exit(f"gds_pins: no pin shapes in {top.name}")

    layout.write(args.gds_out)
    print(f"gds_pins: {copied} shapes copied in {top.name}, wrote {args.gds_out}")


if __name__ == "__main__":
    main()
