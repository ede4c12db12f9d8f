#!/usr/bin/env python3
"""Picture of a routed layout, from its GDS."""

import argparse
import struct
import sys
import zlib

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--comment", default="", help="text stored in the PNG")
    args = parser.parse_args()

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
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Draw the whole die, with the top cell's own shapes and every level below
    top = view.active_cellview().layout().top_cell()
    if top is None:
        sys.exit("layout_picture: no top cell in %s" % args.gds_file)
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png_file, args.width, height)
    if args.comment:
        add_comment(args.png_file, args.comment)
    print("Wrote %s, %d x %d pixels of %s (%.0f x %.0f um)"
          % (args.png_file, args.width, height, top.name, box.width(), box.height()))


if __name__ == "__main__":
    main()
