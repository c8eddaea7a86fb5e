#!/usr/bin/env python3
"""Picture of a small part of a GDS: M4 (blue), V4 (white), M5 (red), V5 (yellow)."""
import argparse

import klayout.db as db
import klayout.lay as lay

COLOURS = {(40, 0): 0x3060FF, (45, 0): 0xFFFFFF, (50, 0): 0xFF4040, (55, 0): 0xFFFF00}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", nargs=2, type=int, default=(600, 450))
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in COLOURS
        if key in COLOURS:
            properties.fill_color = COLOURS[key]
            properties.frame_color = COLOURS[key]
            properties.dither_pattern = 5 if key in ((40, 0), (50, 0)) else 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#000000")
    view.zoom_box(db.DBox(*args.box))
    view.save_image(args.out, *args.size)


if __name__ == "__main__":
    main()
