#!/usr/bin/env python3
"""Cut the abstract's obstructions back around the pins and off the free layers."""

import argparse
import re
import sys

import klayout.db as db

DBU = 1000


def fail(message):
    sys.exit(f"lef_obstructions: {message}")


def to_dbu(text):
    return int(round(float(text) * DBU))


def read_spacings(tech_lef):
    """Widest spacing of each routing layer, from SPACING or SPACINGTABLE."""
    spacings = {}
    layer = None
    in_table = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
                in_table = False
            elif layer and words[:1] == ["SPACING"] and len(words) == 3 and words[2] == ";":
                spacings[layer] = max(spacings.get(layer, 0), to_dbu(words[1]))
            elif layer and words[:1] == ["SPACINGTABLE"]:
                in_table = True
            elif layer and in_table and words[:1] == ["WIDTH"]:
                values = [to_dbu(word) for word in words[2:] if word != ";"]
                spacings[layer] = max([spacings.get(layer, 0)] + values)
                in_table = not line.rstrip().endswith(";")
    return spacings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--free-layer", action="append", default=[])
    args = parser.parse_args()

    spacings = read_spacings(args.tech_lef)
    with open(args.abstract) as lef:
        lines = lef.read().splitlines()

    # Find the outline, the pin shapes and the obstruction block
    die = None
    holes = {}
    obstruction_start = obstruction_end = None
    layer = None
    in_pin = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            die = db.Box(0, 0, to_dbu(words[1]), to_dbu(words[3]))
        elif words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["OBS"]:
            obstruction_start = number
            in_pin = False
        elif words == ["END"] and obstruction_start is not None and obstruction_end is None:
            obstruction_end = number
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            if layer not in spacings:
                fail(f"no spacing rule for pin layer {layer}")
            box = db.Box(*(to_dbu(value) for value in words[1:5]))
            holes.setdefault(layer, db.Region()).insert(box.enlarged(spacings[layer], spacings[layer]))
        elif in_pin and words[:1] == ["POLYGON"]:
            fail(f"pin polygon on line {number + 1}, only rectangles are handled")
    if die is None or obstruction_start is None or obstruction_end is None:
        fail(f"no SIZE or OBS block in {args.abstract}")

    # Read the layers that the abstract obstructs
    obstructed = []
    for line in lines[obstruction_start + 1:obstruction_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            obstructed.append(words[1])
        elif words[:1] != ["RECT"]:
            fail(f"unexpected line in the obstructions: {line.strip()}")

    # Write the die less the pin clearances on each layer
    block = ["  OBS"]
    for name in obstructed:
        if name in args.free_layer:
            print(f"lef_obstructions: {name} left free")
            continue
        region = db.Region(die)
        if name in holes:
            region -= holes[name]
        shapes = list(region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each())
        block.append(f"    LAYER {name} ;")
        for shape in shapes:
            if not shape.is_box():
                fail(f"non-rectangular obstruction on {name}: {shape}")
            box = shape.bbox()
            block.append(f"      RECT {box.left / DBU:g} {box.bottom / DBU:g} {box.right / DBU:g} {box.top / DBU:g} ;")
        print(f"lef_obstructions: {name} {len(shapes)} rectangles, {region.area() / die.area() * 100:.3f}% of the die")
    block.append("  END")

    with open(args.output, "w") as out:
        out.write("\n".join(lines[:obstruction_start] + block + lines[obstruction_end + 1:]) + "\n")
    print(f"lef_obstructions: wrote {args.output}")


if __name__ == "__main__":
    main()
