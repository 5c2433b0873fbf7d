#!/usr/bin/env python3
"""Block outline from the synthesized area"""

import argparse
import csv
import math
import sys

MACRO_AREA = 390627.0
UTILIZATION = 0.52
ASPECT = 1.6
INSET = 20.0


def derive(cell_area, macro_area=MACRO_AREA, utilization=UTILIZATION, aspect=ASPECT, inset=INSET):
    """Die and core boxes in um, and the core area that the cells need.

    The die width is the smallest whole micron whose core, with the die height
    at the width over the aspect rounded down to a whole micron, holds the
    cells and macros at the utilization.
    """
    if cell_area <= 0 or macro_area < 0 or not 0 < utilization <= 1 or aspect <= 0 or inset < 0:
        raise ValueError("areas, utilization, aspect and inset must be positive")
    needed = (cell_area + macro_area) / utilization
    width = max(math.floor(math.sqrt(needed * aspect)), math.ceil(2 * inset) + 1)
    while True:
        height = math.floor(width / aspect + 1e-9)
        if (width - 2 * inset) * (height - 2 * inset) >= needed - 1e-6:
            break
        width += 1
    die = (0.0, 0.0, float(width), float(height))
    core = (inset, inset, width - inset, height - inset)
    return die, core, needed


def read_area_csv(path, row_name, column):
    """Standard-cell area after scan replacement from a CSV with a header line.

    The row is the one whose name field (or first field, without a name
    column) is row_name, and the figure is in the named column.
    """
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = [name.strip() for name in rows[0]]
    if column not in header:
        raise ValueError(f"{path} has no column {column} (columns {', '.join(header)})")
    index = header.index(column)
    key = header.index("name") if "name" in header else 0
    found = [row for row in rows[1:] if len(row) > key and row[key].strip() == row_name]
    if len(found) != 1:
        raise ValueError(f"{path} has {len(found)} rows named {row_name}, not one")
    try:
        return float(found[0][index].replace(",", ""))
    except (IndexError, ValueError):
        raise ValueError(f"{path}: row {row_name} has no number in column {column}") from None


def add_area_options(parser):
    """Options that give the standard-cell area, shared with the floorplan check."""
    parser.add_argument("--cell-area", type=float, metavar="UM2",
                        help="standard-cell area after scan replacement, in um2")
    parser.add_argument("--area-csv", metavar="FILE",
                        help="CSV of the area breakdown, which holds that area instead")
    parser.add_argument("--csv-row", default="less synthesis buffers",
                        help="name of the CSV row that holds the area (default: less synthesis buffers)")
    parser.add_argument("--csv-column", default="area_um2",
                        help="CSV column of the area after scan replacement (default: area_um2)")


def area_from_options(args):
    """The area that the options give, or None where they give none."""
    if args.cell_area is not None and args.area_csv:
        raise ValueError("give --cell-area or --area-csv, not both")
    if args.area_csv:
        return read_area_csv(args.area_csv, args.csv_row, args.csv_column)
    return args.cell_area


def box_text(box):
    return " ".join(f"{value:g}" for value in box)


def main():
    parser = argparse.ArgumentParser(
        description="Print the die and core boxes for a standard-cell area. The die width is the "
                    "smallest whole micron whose core, with the die height at the width over the "
                    "aspect rounded down to a whole micron, holds cells and macros at the utilization.")
    add_area_options(parser)
    parser.add_argument("--macro-area", type=float, default=MACRO_AREA, metavar="UM2",
                        help=f"area of the six memories (default: {MACRO_AREA:.0f})")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help=f"starting utilization of the core (default: {UTILIZATION})")
    parser.add_argument("--aspect", type=float, default=ASPECT,
                        help=f"die width over height (default: {ASPECT})")
    parser.add_argument("--inset", type=float, default=INSET,
                        help=f"core inset on every side, in um (default: {INSET:g})")
    args = parser.parse_args()

    try:
        cell_area = area_from_options(args)
        if cell_area is None:
            raise ValueError("give the area with --cell-area or --area-csv")
        die, core, needed = derive(cell_area, args.macro_area, args.utilization, args.aspect, args.inset)
    except (OSError, ValueError) as error:
        print(f"outline: FAIL, {error}")
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"outline: {cell_area:,.0f} um2 of cells and {args.macro_area:,.0f} um2 of macros "
          f"need {needed:,.0f} um2 of core at {100 * args.utilization:g}%")
    print(f"outline: die {die[2]:g} x {die[3]:g} um, core {core[2] - core[0]:g} x {core[3] - core[1]:g} um "
          f"({core_area:,.0f} um2, {100 * (cell_area + args.macro_area) / core_area:.2f}%)")
    print(f"set die_area {{{box_text(die)}}}")
    print(f"set core_area {{{box_text(core)}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
