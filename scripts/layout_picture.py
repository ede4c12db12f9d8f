#!/usr/bin/env python3
"""Picture of a routed layout, from its GDS."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Metal layers of sky130, drawing datatype, lowest first
METALS = [
    ("met1", 68, "#4060ff"),
    ("met2", 69, "#ff4040"),
    ("met3", 70, "#40c040"),
    ("met4", 71, "#ffb000"),
    ("met5", 72, "#a0a0a0"),
]


def add_comment(path, comment):
    """Insert a tEXt comment after the PNG header chunk."""
    data = open(path, "rb").read()
    body = b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def cell_places(def_file, names):
    """Lower-left corners in um of the named components of a DEF."""
    wanted = set(names)
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"^\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        if found.group(1) in wanted:
            places[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
    missing = wanted - set(places)
    if missing:
        sys.exit("layout_picture: %d marked cells not in %s, such as %s" % (len(missing), def_file, sorted(missing)[0]))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--comment", default="", help="text stored in the PNG")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: draw this part of the die")
    parser.add_argument("--mark-def", help="DEF that places the marked cells")
    parser.add_argument("--mark-cells", help="file of cell names to mark with white squares")
    args = parser.parse_args()
    if bool(args.mark_def) != bool(args.mark_cells):
        sys.exit("layout_picture: --mark-def and --mark-cells go together")

    # Load the layout and show its metals alone
    print("Reading %s" % args.gds_file)
    view = lay.LayoutView()
    view.load_layout(args.gds_file, False)
    view.clear_layers()
    for name, number, colour in METALS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/20" % number
        node.name = name
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if name != "met5" else 5
        view.insert_layer(view.end_layers(), node)
    if args.mark_cells:
        names = open(args.mark_cells).read().split()
        places = cell_places(args.mark_def, names)
        layout = view.active_cellview().layout()
        mark_layer = layout.layer(255, 0)
        for x, y in places.values():
            layout.top_cell().shapes(mark_layer).insert(db.DBox(x, y, x + 2.72, y + 2.72))
        node = lay.LayerPropertiesNode()
        node.source = "255/0"
        node.name = "marks"
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print("Marked %d cells" % len(places))
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Draw the whole die, with the top cell's own shapes and every level below
    top = view.active_cellview().layout().top_cell()
    if top is None:
        sys.exit("layout_picture: no top cell in %s" % args.gds_file)
    box = top.dbbox()
    if args.window:
        corners = [float(value) for value in args.window.split(",")]
        if len(corners) != 4 or corners[2] <= corners[0] or corners[3] <= corners[1]:
            sys.exit("layout_picture: --window wants x0,y0,x1,y1 with x1 > x0 and y1 > y0")
        box = db.DBox(*corners)
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png_file, args.width, height)
    if args.comment:
        add_comment(args.png_file, args.comment)
    print("Wrote %s, %d x %d pixels of %s (%.0f x %.0f um)"
          % (args.png_file, args.width, height, top.name, box.width(), box.height()))


if __name__ == "__main__":
    main()
