#!/usr/bin/env python3
"""Draws a level's final GDS into a small PNG for the README and runs/:
the cells' outlines and the metal layers from M4 up, each in its own
colour. Run with the Python that has the klayout module:
layout_picture.py GDS PNG [--width PIXELS]"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of the metals drawn, low to high
METALS = [("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
COLOURS = [0x3060c0, 0xc04040, 0x40a040, 0xc0a020]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        sys.exit(f"{args.gds}: the top cell is empty")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    drawn = 0
    for (name, number), colour in zip(METALS, COLOURS):
        if layout.find_layer(number, 0) is None:
            continue
        props = lay.LayerProperties()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if not drawn:
        sys.exit(f"{args.gds}: none of the metal layers {[m for m, _ in METALS]} is present")
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"Wrote {args.png}: {args.width} x {height} pixels of {top.name}, {box.width():.1f} x {box.height():.1f} um")


main()
