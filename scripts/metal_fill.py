#!/usr/bin/env python3
"""Metal and Activ fill"""

import argparse
import fnmatch
import multiprocessing
import sys
import time

import klayout.db as db

FILLER = 22
GRID = 0.005

# Fill of each layer in um, after the filler rules of the SG13G2 layout rules
# (sections 5.6, 5.18 and 5.23): space to the layer's own shapes, margin inside
# the block outline, keep-outs on other layers as (layer, datatype, distance),
# and passes as (width, height, gap). The first pass is on one lattice for the
# whole block, and the later ones fill what it leaves, polygon by polygon.
# TopMetal2 is never filled here, because it belongs to the chip.
#
# Fill at 0.42 um from the signal wires cost the release layout 0.2 ns of setup
# slack at the slow corner, which failed it. Metal2, Metal4 and Metal5 therefore
# keep a wider space from the routed signal nets (signal_space), each the widest
# that leaves the layer a point or more above the kit's global and 800 um window
# minima. Metal3 has no such margin. On release 2.1's layout Metal4 at 0.95 um
# came to 33.8% (rule M4.j, 35%), at 0.78 um to 36.1% and at 0.72 um to 36.7%.
# Metal5 came to 34.7% (rule M5.j, 35%) at 0.55 um and to only 35.1% at 0.48 um,
# so its first pass sets its squares 0.5 um apart instead of 1.0 um, which fills
# the open areas more densely and comes no nearer the signal wires: 36.1%, and
# 27.4 to 43.1% in the 800 um windows (25% to 75%), on release 2.1's layout.
METAL_PASSES = [(5.0, 5.0, 1.0), (5.0, 2.0, 0.5), (2.0, 5.0, 0.5), (5.0, 1.0, 0.5), (1.0, 5.0, 0.5),
                (2.0, 2.0, 0.5), (2.0, 1.0, 0.5), (1.0, 2.0, 0.5), (1.0, 1.0, 0.5)]
METAL_KEEP = [(26, 0, 1.0), (160, 0, 0.0)]
METAL5_PASSES = [(5.0, 5.0, 0.5)] + METAL_PASSES[1:]
SUPPLY_NETS = ("VDD", "VSS")
LAYERS = {
    "Activ": {
        "layer": 1,
        "space": 0.42,
        "margin": 1.5,
        "outside_cells": True,
        "keep": [(5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0), (26, 0, 1.0), (46, 21, 1.5)],
        "passes": [(4.0, 4.0, 1.0), (2.0, 2.0, 1.0)],
    },
    "Metal1": {"layer": 8, "space": 0.42, "margin": 1.0, "keep": METAL_KEEP, "passes": METAL_PASSES},
    "Metal2": {"layer": 10, "space": 0.42, "signal_space": 0.55, "margin": 1.0, "keep": METAL_KEEP,
               "passes": METAL_PASSES},
    "Metal3": {"layer": 30, "space": 0.42, "margin": 1.0, "keep": METAL_KEEP, "passes": METAL_PASSES},
    "Metal4": {"layer": 50, "space": 0.42, "signal_space": 0.72, "margin": 1.0, "keep": METAL_KEEP,
               "passes": METAL_PASSES},
    "Metal5": {"layer": 67, "space": 0.42, "signal_space": 0.55, "margin": 1.0, "keep": METAL_KEEP,
               "passes": METAL5_PASSES},
    "TopMetal1": {
        "layer": 126,
        "space": 3.0,
        "margin": 3.0,
        "keep": [(26, 0, 4.9), (160, 0, 0.0)],
        "passes": [(8.0, 8.0, 4.0), (5.0, 8.0, 4.0), (8.0, 5.0, 4.0)],
    },
}

# Read once in the parent, shared by the workers after the fork
layout = None
macros = None


def units(value):
    return int(round(value / layout.dbu))


def shapes_on(layer, area, datatypes=None, skip=(), min_depth=0):
    """Flat region of the shapes on a GDS layer that touch an area, in the top cell and below."""
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype in skip:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, area)
        shapes.min_depth = min_depth
        region.insert(shapes)

    # Drop the net names that the DEF reader attaches, since shapes of different names are never merged
    region.remove_properties()
    return region


def signal_wires(layer):
    """Region of the routed wires of signal nets on a GDS layer, from the net names on the top cell's shapes."""
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == FILLER:
            continue
        for shape in top.shapes(index).each():
            if not shape.prop_id:
                continue
            net = dict(layout.properties(shape.prop_id)).get(1)
            if net is not None and net not in SUPPLY_NETS:
                region.insert(shape.polygon)
    return region


def on_grid(boxes):
    """Boxes moved down and left onto the manufacturing grid, where fill_region left them off it."""
    grid = units(GRID)
    snapped = db.Region()
    snapped.merged_semantics = False
    for polygon in boxes.each():
        box = polygon.bbox()
        snapped.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
    return snapped


def fill_pass(free, width, height, gap, lattice):
    """Boxes of one size placed in the free region, and the part of it left over."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    target = scratch.create_cell("target")
    tile = scratch.create_cell("tile")
    marker = scratch.layer(1, 0)
    box = db.Box(0, 0, units(width), units(height))
    tile.shapes(marker).insert(box)
    origin = db.Point(0, 0) if lattice else None
    target.fill_region(free, tile.cell_index(), box, db.Vector(units(width + gap), 0),
                       db.Vector(0, units(height + gap)), origin, None, db.Vector(0, 0), None)
    target.flatten(True)
    boxes = on_grid(db.Region(target.shapes(marker)))

    # Drop boxes closer than the gap to another one. Without a lattice, fill_region
    # places each part of a polygon on its own, and parts joined by a sliver clash.
    halo = boxes.sized(units(gap) // 2 - 1)
    halo.merged_semantics = False
    crowded = halo.interacting(halo.dup(), 2)
    kept = boxes.not_interacting(crowded)
    return kept, free - kept.sized(units(gap))


def fill_layer(name):
    start = time.time()
    spec = LAYERS[name]
    top = layout.top_cell()
    die = db.Region(top.bbox())
    layer = spec["layer"]
    grid = units(GRID)

    # Start from the outline less its margin and the macros, and read only what lies near that
    free = die.sized(-units(spec["margin"])) - macros.sized(units(spec["space"]) + grid)
    if spec.get("outside_cells"):
        free -= shapes_on(189, free, datatypes=(4,), min_depth=1)
    reach = max([spec["space"]] + [distance for _, _, distance in spec["keep"]])
    near = free.sized(units(reach) + 2 * grid)

    # Keep out of the layer's own shapes and of the other layers' keep-outs
    blocked = shapes_on(layer, near, skip=(FILLER,)).sized(units(spec["space"]) + grid)
    signal_space = spec.get("signal_space", spec["space"])
    if signal_space > spec["space"]:
        wires = signal_wires(layer)
        if wires.is_empty():
            raise RuntimeError(f"metal_fill: no shape on {name} carries a signal net name for its signal_space")
        blocked += wires.sized(units(signal_space) + grid)
    for other, datatype, distance in spec["keep"]:
        blocked += shapes_on(other, near, datatypes=(datatype,)).sized(units(distance) + grid)
    free -= blocked

    # Fill from the largest shape down. Every gap and keep-out is one grid step
    # wider than its rule, so that moving a box onto the grid cannot break it.
    fill = db.Region()
    for index, (width, height, gap) in enumerate(spec["passes"]):
        boxes, free = fill_pass(free, width, height, gap + GRID, lattice=index == 0)
        fill += boxes

    drawing = shapes_on(layer, die, datatypes=(0,)).merged()
    die_area = die.area()
    before = drawing.area() / die_area
    after = (drawing + fill).merged().area() / die_area
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]
    return name, boxes, before, after, time.time() - start


def main():
    global layout, macros
    parser = argparse.ArgumentParser(description="Add metal and Activ fill to a block's GDS, in its top cell.")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name or pattern kept free of fill")
    parser.add_argument("--jobs", type=int, default=4, help="layers filled at once")
    parser.add_argument("--layer", action="append", choices=sorted(LAYERS), help="fill only these layers")
    parser.add_argument("--signal-space", action="append", default=[], metavar="LAYER=UM",
                        help="space from signal wires on a layer, in place of the table's")
    args = parser.parse_args()

    # Take the spaces from signal wires given on the command line
    for item in args.signal_space:
        name, _, value = item.partition("=")
        if name not in LAYERS or not value:
            sys.exit(f"metal_fill: bad --signal-space {item}")
        if float(value) < LAYERS[name]["space"]:
            sys.exit(f"metal_fill: --signal-space {item} is below the layer's space of {LAYERS[name]['space']} um")
        LAYERS[name]["signal_space"] = float(value)

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal_fill: {args.gds_in} has {len(tops)} top cells")
    top = tops[0]
    print(f"metal_fill: read {args.gds_in}, top cell {top.name}, in {time.time() - start:.0f} s", flush=True)

    # Find the macros by their instances in the top cell
    macros = db.Region()
    count = 0
    for instance in top.each_inst():
        if any(fnmatch.fnmatch(instance.cell.name, pattern) for pattern in args.macro):
            macros.insert(instance.bbox())
            count += 1
    if args.macro and not count:
        sys.exit(f"metal_fill: no instance of {', '.join(args.macro)}")
    print(f"metal_fill: {count} macros kept free of fill", flush=True)

    # Fill the layers in parallel, each in its own process, and add each one's boxes to the top cell
    names = args.layer or list(LAYERS)
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(names))) as pool:
        for name, boxes, before, after, seconds in pool.imap_unordered(fill_layer, names):
            shapes = top.shapes(layout.layer(LAYERS[name]["layer"], FILLER))
            for left, bottom, right, upper in boxes:
                shapes.insert(db.Box(left, bottom, right, upper))
            print(f"metal_fill: {name:9s} {len(boxes):7d} boxes, density {100 * before:4.1f}% -> {100 * after:4.1f}%,"
                  f" {seconds:.0f} s", flush=True)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_out, save)
    print(f"metal_fill: wrote {args.gds_out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
