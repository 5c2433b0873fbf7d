#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins; colours as RGB
UNITS = [
    ("spare cells", r"^spare_", 0x1f3fff),
    ("gain lanes", r"g_view\\?\[\d\\?\]\.g_lane", 0x4e79a7),
    ("peak finders", r"g_view\\?\[\d\\?\]\.u_peak", 0x76b7b2),
    ("strip input", r"u_strip_input", 0x9c755f),
    ("triplet array", r"u_triplet_array", 0xf28e2b),
    ("cluster select", r"u_cluster_select", 0xe15759),
    ("energy split", r"u_energy_split", 0xff9da7),
    ("attenuation", r"g_atten", 0x59a14f),
    ("cluster output", r"u_cluster_output", 0xedc948),
    ("registers and BIST", r"u_cfg|u_bist|u_reset", 0xb07aa1),
    ("clock trees", r"clkbuf|clkload|sram_clock", 0x000000),
]
OTHER = ("other logic and repair", 0xbab0ac)
MACRO_COLOUR = 0x555555
PIN_COLOUR = 0xd62728
OUTLINE_COLOUR = 0x222222
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|antenna)")
DECAP_MASTERS = re.compile(r"sg13g2_decap")
DECAP = ("decap cells", 0xdedede)
MAX_NET_PINS = 40
PROPAGATION_ROUNDS = 12
NO_VOTE = {"clock trees", "spare cells"}
LEGEND_GAP = 40.0
LEGEND_ROW = 50.0
LEGEND_SWATCH = 30.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(
        r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        section)
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if "USE POWER" in block or "USE GROUND" in block or not layer or not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        pins.append((x, y))
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", block.split(" + ")[0].split("\n      + ")[0])
        members = [member for member in members if member != "PIN"]
        if 1 < len(members) <= MAX_NET_PINS:
            nets.append(members)
    return units, die, components, pins, nets


def assign_units(names, nets, patterns):
    """Name registers by their hierarchy and give every other cell the unit that most of its neighbours have"""
    unit = {}
    for name in names:
        found = next((label for label, pattern in patterns if pattern.search(name)), None)
        if found:
            unit[name] = found
    neighbours = {}
    for members in nets:
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    for _ in range(PROPAGATION_ROUNDS):
        added = {}
        for name in names:
            if name in unit or name not in neighbours:
                continue
            votes = {}
            for other in neighbours[name]:
                if other in unit and unit[other] not in NO_VOTE:
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                added[name] = max(sorted(votes), key=votes.get)
        if not added:
            break
        unit.update(added)
    return unit


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan and placement of a DEF into a PNG file.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    args = parser.parse_args()
    if not args.def_file.exists():
        sys.exit(f"layout_picture: no such DEF {args.def_file}")

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    sizes = read_lef_sizes([platform / "lef" / "sg13g2_stdcell.lef",
                            sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
                            sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"])
    print(f"layout_picture: reading {args.def_file}")
    units, die, components, pins, nets = read_def(args.def_file)
    declared = int(re.search(r"\nCOMPONENTS (\d+)", args.def_file.read_text()).group(1))
    if len(components) != declared:
        sys.exit(f"layout_picture: read {len(components)} of {declared} components")

    # Gather the cells of each unit, and the macros apart
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    regions = {name: db.Region() for name, _, _ in [(DECAP[0], "", 0)] + UNITS + [(OTHER[0], "", 0)]}
    macros = []
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    unit_of = assign_units([component[0] for component in components], nets, patterns)
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        if SKIPPED_MASTERS.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
            continue
        unit = DECAP[0] if DECAP_MASTERS.match(master) else unit_of.get(name, OTHER[0])
        regions[unit].insert(box.to_itype(layout.dbu))

    # One layer for each unit, then macros, pins and the outline
    colours = {name: colour for name, _, colour in UNITS}
    colours[OTHER[0]] = OTHER[1]
    colours[DECAP[0]] = DECAP[1]
    layer_colours = []
    for index, (unit, region) in enumerate(regions.items()):
        layer = layout.layer(index + 1, 0)
        top.shapes(layer).insert(region.merged())
        layer_colours.append((layer, colours[unit], True))
    macro_layer = layout.layer(50, 0)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
    layer_colours.append((macro_layer, MACRO_COLOUR, True))
    pin_layer = layout.layer(51, 0)
    for x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 3.0, y - 3.0, x + 3.0, y + 3.0))
    layer_colours.append((pin_layer, PIN_COLOUR, True))
    outline_layer = layout.layer(52, 0)
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                               db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                               db.DPoint(die[0], die[1])], 2.0))
    layer_colours.append((outline_layer, OUTLINE_COLOUR, True))

    # Add a legend under the die, a swatch and a name for each unit
    legend = [(name, colours[name]) for name, _, _ in UNITS] + [(DECAP[0], DECAP[1]), ("SRAM macros", MACRO_COLOUR),
                                                              ("pins", PIN_COLOUR)]
    columns = 4
    pitch_x = (die[2] - die[0]) / columns
    text_layer = layout.layer(53, 0)
    swatch_layers = {}
    for index, (name, colour) in enumerate(legend):
        x = die[0] + (index % columns) * pitch_x
        y = die[1] - LEGEND_GAP - (index // columns + 1) * LEGEND_ROW
        layer = swatch_layers.setdefault(colour, layout.layer(60 + len(swatch_layers), 0))
        top.shapes(layer).insert(db.DBox(x, y, x + LEGEND_SWATCH, y + LEGEND_SWATCH))
        top.shapes(text_layer).insert(db.DText(name, x + 1.4 * LEGEND_SWATCH, y + LEGEND_SWATCH / 2))
    for colour, layer in swatch_layers.items():
        layer_colours.append((layer, colour, True))
    layer_colours.append((text_layer, 0x000000, True))
    rows = (len(legend) + columns - 1) // columns
    bottom = die[1] - LEGEND_GAP - rows * LEGEND_ROW

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, solid in layer_colours:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    margin = 0.02 * (die[2] - die[0])
    view.zoom_box(db.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin))
    height = int(args.width * (die[3] - bottom + 2 * margin) / (die[2] - die[0] + 2 * margin))
    args.png_file.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.png_file), args.width, height)
    if not args.png_file.exists():
        sys.exit("layout_picture: no picture written")
    counts = {unit: region.count() for unit, region in regions.items()}
    print(f"layout_picture: {sum(counts.values())} cells, {len(macros)} macros, {len(pins)} pins")
    for name, _, _ in UNITS + [(OTHER[0], "", 0)]:
        print(f"layout_picture: {name}: #{colours[name]:06x}, {counts[name]} cells")
    print(f"layout_picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
