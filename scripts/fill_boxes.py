#!/usr/bin/env python3
"""Fill boxes of a filled GDS"""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

FILLER = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def main():
    parser = argparse.ArgumentParser(description="Write the fill boxes of a GDS top cell as lines of layer and corners in um.")
    parser.add_argument("gds")
    parser.add_argument("boxes")
    parser.add_argument("--layer", action="append", choices=sorted(LAYERS), help="read only these layers")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        sys.exit(f"fill_boxes: no file {args.gds}")

    # Read the layout and find its one top cell
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill_boxes: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"fill_boxes: read {args.gds}, top cell {top.name}, in {time.time() - start:.0f} s", flush=True)

    # Collect every box of each layer, and stop on a layer without fill
    names = args.layer or list(LAYERS)
    scale = layout.dbu
    lines = []
    for name in names:
        index = layout.find_layer(LAYERS[name], FILLER)
        count = 0
        others = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    others += 1
                    continue
                box = shape.box
                lines.append(f"{name} {box.left * scale:.3f} {box.bottom * scale:.3f} "
                             f"{box.right * scale:.3f} {box.top * scale:.3f}\n")
                count += 1
        if others:
            sys.exit(f"fill_boxes: {others} fill shapes on {name} are not boxes")
        if count == 0:
            sys.exit(f"fill_boxes: no fill on {name} ({LAYERS[name]}/{FILLER}) in {args.gds}")
        print(f"fill_boxes: {name:9s} {count:7d} boxes", flush=True)

    # Write the list
    with open(args.boxes, "w") as out:
        out.writelines(lines)
    print(f"fill_boxes: wrote {len(lines)} boxes to {args.boxes} in {time.time() - start:.0f} s")

if __name__ == "__main__":
    main()
