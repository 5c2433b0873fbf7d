#!/usr/bin/env python3
"""Metal density of a filled GDS"""

import argparse
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

FILLER = 22
SLIT = 24
WINDOW = 800.0
STEP = 400.0

# Global minimum and window minimum of each layer, by their keys in the kit's rule values
LAYERS = {
    "Metal1": (8, "M1_j", "MFil_h"),
    "Metal2": (10, "Mn_j", "MFil_h"),
    "Metal3": (30, "Mn_j", "MFil_h"),
    "Metal4": (50, "Mn_j", "MFil_h"),
    "Metal5": (67, "Mn_j", "MFil_h"),
    "TopMetal1": (126, "TM1_c", None),
}
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

layout = None


def windows(die):
    """800 um windows at a 400 um step, with a last row and column flush with the top and right edges."""
    def starts(low, high):
        values = []
        start = low
        while start + WINDOW <= high + 1e-6:
            values.append(start)
            start += STEP
        if not values:
            return [low]
        if values[-1] + WINDOW < high - 1e-6:
            values.append(high - WINDOW)
        return values
    return [(x, y) for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def measure(name):
    number = LAYERS[name][0]
    top = layout.top_cell()
    die = top.dbbox()
    area = db.Region()
    slit = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if info.datatype in (0, FILLER):
            area.insert(db.RecursiveShapeIterator(layout, top, index))
        elif info.datatype == SLIT:
            slit.insert(db.RecursiveShapeIterator(layout, top, index))
    area.remove_properties()
    area = (area - slit).merged()
    scale = layout.dbu ** 2
    total = area.area() * scale / (die.width() * die.height())
    local = []
    for x, y in windows(die):
        box = db.DBox(x, y, x + min(WINDOW, die.width()), y + min(WINDOW, die.height()))
        window = db.Region(box.to_itype(layout.dbu))
        local.append((area & window).area() * scale / (box.width() * box.height()))
    return name, total, min(local), max(local), len(local)


def main():
    global layout
    parser = argparse.ArgumentParser(description="Global and 800 um window density of each metal layer of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--jobs", type=int, default=4, help="layers measured at once")
    parser.add_argument("--rules", help="the kit's rule values (JSON), by default from PDK_ROOT")
    parser.add_argument("--layer", action="append", choices=list(LAYERS), help="measure only these layers")
    args = parser.parse_args()

    # Read the kit's minimum densities
    rules_path = args.rules or os.path.join(os.environ.get("PDK_ROOT", ""), RULES)
    if not os.path.isfile(rules_path):
        sys.exit(f"fill_density: no rule values at {rules_path}")
    with open(rules_path) as rules_file:
        rules = json.load(rules_file)["drc_rules"]

    # Read the layout
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_density: {args.gds} has {len(layout.top_cells())} top cells")
    print(f"fill_density: read {args.gds} in {time.time() - start:.0f} s", flush=True)

    # Measure the layers in parallel and compare each with its minima
    names = args.layer or list(LAYERS)
    results = {}
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(names))) as pool:
        for name, total, low, high, count in pool.imap_unordered(measure, names):
            results[name] = (total, low, high, count)
    print(f"{'layer':10s} {'global':>7s} {'min':>5s} {'margin':>7s} {'windows':>13s} {'min':>5s} {'margin':>7s}")
    short = []
    for name in names:
        number, global_key, window_key = LAYERS[name]
        total, low, high, count = results[name]
        global_min = float(rules[global_key])
        line = f"{name:10s} {100 * total:6.2f}% {100 * global_min:4.0f}% {100 * (total - global_min):+6.2f}"
        if total < global_min:
            short.append(f"{name} global")
        if window_key:
            window_min = float(rules[window_key])
            line += f" {100 * low:5.1f} to {100 * high:4.1f}% {100 * window_min:4.0f}% {100 * (low - window_min):+6.2f}"
            if low < window_min:
                short.append(f"{name} window")
        print(line)
    print(f"fill_density: {len(results)} layers, {count} windows each, in {time.time() - start:.0f} s")
    if short:
        sys.exit(f"fill_density: below the minimum: {', '.join(short)}")


if __name__ == "__main__":
    main()
