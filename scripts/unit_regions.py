#!/usr/bin/env python3
"""Cells outside their unit's planned region"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from area_breakdown import AreaError, Design, build_graph, classify, place_units, read_def, read_liberty

# Shared trees serve every unit and the floorplan fixes the mouth buffers, so they are counted apart
UNCOUNTED_KINDS = {"clock tree", "reset tree", "scan enable tree", "mouth buffer", "tie", "physical", "fill", "macro"}

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def progress(message):
    print(f"regions: {message}", file=sys.stderr, flush=True)


def read_regions(path):
    """Read lines of 'region unit-patterns box...', each box four numbers in um"""
    regions = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AreaError(f"cannot read regions {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 6 or (len(words) - 2) % 4:
            raise AreaError(f"{path}:{number}: expected a name, unit patterns and boxes of four numbers")
        try:
            numbers = [float(word) for word in words[2:]]
        except ValueError:
            raise AreaError(f"{path}:{number}: a box holds a word that is not a number")
        boxes = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
        for box in boxes:
            if box[0] >= box[2] or box[1] >= box[3]:
                raise AreaError(f"{path}:{number}: empty box {box}")
        regions.append((words[0], words[1].split(","), boxes))
    if not regions:
        raise AreaError(f"{path} names no region")
    return regions


def read_locations(path, unplaced_ok):
    """Give the origin of each placed instance in um, from the DEF's COMPONENTS"""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", section).group(1))
    locations = {}
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            locations[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if len(locations) != declared and not unplaced_ok:
        raise AreaError(f"{path}: {len(locations)} of {declared} components are placed")
    return locations


def leave_out(design, patterns):
    """The design without the instances whose names match a pattern, and the count for each pattern"""
    kept = Design()
    kept.nets = design.nets
    kept.input_ports = design.input_ports
    kept.output_ports = design.output_ports
    counts = {pattern: 0 for pattern in patterns}
    for instance, name in enumerate(design.names):
        pattern = next((pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is not None:
            counts[pattern] += 1
            continue
        kept.add_instance(name, design.masters[instance])
        kept.pins[-1] = list(design.pins[instance])
    return kept, counts


def matches(unit, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), unit) is not None


def region_of(unit, regions):
    for name, patterns, boxes in regions:
        if any(matches(unit, pattern) for pattern in patterns):
            return name, boxes
    return None, None


def inside(x, y, boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="Count each unit's cells outside its planned region in a placed DEF.")
    parser.add_argument("def_file", help="placed DEF with its nets")
    parser.add_argument("--regions", required=True, help="planned regions, as the global placement stage writes them")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--units-out", help="write each instance's unit and region here")
    parser.add_argument("--unplaced-ok", action="store_true", help="leave unplaced instances out of the count")
    parser.add_argument("--spare", default="spare_*", help="name pattern of the spare cells, left out")
    parser.add_argument("--revision", default="*u_metal_revision_*",
                        help="name pattern of the metal revision ties, left out")
    parser.add_argument("--decap", default="sg13g2_decap_*", help="master pattern of the decap cells, left out")
    parser.add_argument("--report", help="write the report here as well")
    arguments = parser.parse_args()

    try:
        regions = read_regions(arguments.regions)
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells, False)
        for path in arguments.macro_liberty:
            read_liberty(path, cells, True)
        progress(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        locations = read_locations(arguments.def_file, arguments.unplaced_ok)

        # Take out the spare cells, which serve no unit, and the revision ties, which the floorplan places
        design, left_out = leave_out(design, [arguments.spare, arguments.revision])
        left_out = {"spare cells": left_out[arguments.spare], "metal revision ties": left_out[arguments.revision],
                    "decap cells": 0}
        for master in sorted(set(design.masters)):
            if master not in cells:
                raise AreaError(f"master {master} is in no Liberty file given")

        # Give each instance its unit, then its unit's region
        kinds = classify(design, cells, arguments.scan_enable)
        drivers, sinks, inputs, outputs = build_graph(design, cells)
        units, by_name, by_fanout, by_source = place_units(design, cells, kinds, drivers, sinks, inputs, outputs)
        progress(f"{by_name} instances by name, {by_fanout} by fanout, {by_source} by source")

        counts = defaultdict(lambda: [0, 0])
        uncounted = defaultdict(int)
        rows = []
        for instance, name in enumerate(design.names):
            kind = kinds[instance]
            if fnmatch.fnmatchcase(design.masters[instance], arguments.decap):
                left_out["decap cells"] += 1
                continue
            if kind == "spare":
                left_out["spare cells"] += 1
                continue
            if kind in ("fill", "physical", "macro"):
                continue
            unit = units[instance]
            if unit is None:
                raise AreaError(f"instance {name} has no unit")
            region, boxes = region_of(unit, regions)
            if region is None:
                raise AreaError(f"unit {unit} of instance {name} has no planned region")
            rows.append((name, unit, region))
            if name not in locations:
                if not arguments.unplaced_ok:
                    raise AreaError(f"instance {name} has no place in {arguments.def_file}")
                uncounted["unplaced"] += 1
                continue
            master, x, y = locations[name]
            if kind in UNCOUNTED_KINDS:
                uncounted[kind] += 1
                continue
            counts[unit][0] += 1
            if not inside(x, y, boxes):
                counts[unit][1] += 1
    except (AreaError, OSError, ValueError) as error:
        sys.exit(f"regions: {error}")

    if arguments.units_out:
        with open(arguments.units_out, "w") as handle:
            for name, unit, region in rows:
                handle.write(f"{name} {unit} {region}\n")
        progress(f"wrote {len(rows)} units to {arguments.units_out}")

    lines = [f"Cells outside their unit's planned region in {arguments.def_file}",
             f"Regions from {arguments.regions}", "",
             f"{'unit':<34} {'region':<16} {'cells':>7} {'outside':>8} {'share':>6}",
             f"{'-' * 34} {'-' * 16} {'-' * 7} {'-' * 8} {'-' * 6}"]
    total = [0, 0]
    for unit in sorted(counts):
        cells_in_unit, outside = counts[unit]
        total[0] += cells_in_unit
        total[1] += outside
        region, _ = region_of(unit, regions)
        lines.append(f"{unit:<34} {region:<16} {cells_in_unit:>7,} {outside:>8,} {100.0 * outside / cells_in_unit:>5.1f}%")
    lines.append(f"{'all units':<34} {'':<16} {total[0]:>7,} {total[1]:>8,} {100.0 * total[1] / max(total[0], 1):>5.1f}%")
    lines.append("")
    lines.append("Not counted (shared trees, mouth buffers, ties and unplaced cells): " +
                 ", ".join(f"{kind} {count:,}" for kind, count in sorted(uncounted.items())))
    lines.append(f"Left out (names {arguments.spare} and {arguments.revision}, masters {arguments.decap}): " +
                 ", ".join(f"{kind} {count:,}" for kind, count in left_out.items()))
    lines.append("")
    for name, patterns, boxes in regions:
        lines.append(f"region {name}: {','.join(patterns)} in " +
                     "; ".join("({:.2f} {:.2f}) to ({:.2f} {:.2f})".format(*box) for box in boxes))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)


if __name__ == "__main__":
    main()
