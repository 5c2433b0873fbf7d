#!/usr/bin/env python3
"""TopMetal2 check of the block's GDS"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_numbers(properties_file, names):
    """GDS layer numbers of the named layers, from the kit's KLayout layer properties."""
    numbers = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        base = name.split(".")[0]
        if base in names and "/" in source:
            numbers.setdefault(base, set()).add(int(source.split("/")[0].split("@")[0]))
    missing = [name for name in names if name not in numbers]
    if missing:
        raise ValueError(f"{properties_file} has no layer named {', '.join(missing)}")
    return {name: sorted(found) for name, found in numbers.items()}


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape on the chip's top layers in a block's GDS.")
    parser.add_argument("gds_file")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--name", action="append", required=True, help="layer name that must stay empty")
    args = parser.parse_args()

    # Look up the layer numbers by name
    try:
        numbers = layer_numbers(args.layers, args.name)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"check-topmetal2: FAIL, cannot read the layer numbers: {error}")
        return 1
    forbidden = {number: name for name, found in numbers.items() for number in found}
    print("check-topmetal2: layers " + ", ".join(f"{name} {'/'.join(map(str, found))}" for name, found in numbers.items()))

    # Read the GDS
    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except Exception as error:
        print(f"check-topmetal2: FAIL, cannot read {args.gds_file}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check-topmetal2: FAIL, {args.gds_file} has {len(tops)} top cells")
        return 1
    top = tops[0]
    cells = [top.cell_index()] + list(top.called_cells())
    print(f"check-topmetal2: {args.gds_file}, top cell {top.name}, {len(cells)} cells")

    # Count the shapes on every datatype of those layers, cell by cell
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in forbidden]
    found = 0
    for cell_index in cells:
        cell = layout.cell(cell_index)
        for index in indexes:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            count = shapes.size()
            found += count
            box = cell.bbox_per_layer(index).to_dtype(layout.dbu)
            print(f"check-topmetal2: {count} shapes on {forbidden[info.layer]} {info.layer}/{info.datatype} "
                  f"in cell {cell.name}, within {box}")

    if found:
        print(f"check-topmetal2: FAIL, {found} shapes on {', '.join(args.name)}")
        return 1
    print(f"check-topmetal2: pass, no shape on {', '.join(args.name)} in {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
