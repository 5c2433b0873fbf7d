#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys

import klayout.db as db


def empty_cells(layout):
    """Names of cells that hold neither shapes nor instances."""
    names = []
    for cell in layout.each_cell():
        if cell.child_instances() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()):
            names.append(cell.name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the layouts of its cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--cells", action="append", required=True, help="GDS file with cell or macro layouts")
    parser.add_argument("--map", required=True, help="layer map of DEF layers to GDS layers")
    parser.add_argument("--forbid", type=int, action="append", default=[], help="GDS layer that must stay empty")
    args = parser.parse_args()

    # Read the DEF with every cell taken from its GDS instead of its LEF abstract
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file} with {len(args.cells)} cell layouts")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {layout.cells()} cells")

    # Stop on a cell that found no layout, leaving out cells that are empty in the kit's own files
    empty_in_kit = set()
    for path in args.cells:
        source = db.Layout()
        source.read(path)
        empty_in_kit.update(empty_cells(source))
    # Cells of the same name in two macros are kept apart with a suffix such as $1
    missing = [name for name in empty_cells(layout) if name.split("$")[0] not in empty_in_kit]
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {missing[:5]}")

    # Stop on any shape on a layer that belongs to the chip
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in args.forbid:
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                sys.exit(f"merge_gds: {count} shapes on layer {info.layer}/{info.datatype}")
    print(f"merge_gds: no shapes on layers {args.forbid}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_file, save)
    print(f"merge_gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
