import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [args.top]:
        sys.exit(f"gds: {args.gds} has the top cells {tops}, not {args.top} alone")
    box = layout.cell(args.top).dbbox()
    print(f"readback {os.path.basename(args.gds)}: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {layout.layers()} layers")


if __name__ == "__main__":
    main()
