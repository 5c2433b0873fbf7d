#!/usr/bin/env python3
"""Decap cells by region"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from unit_regions import read_regions
from area_breakdown import AreaError, read_lef_dimensions

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")


def progress(message):
    print(f"decaps: {message}", file=sys.stderr, flush=True)


def read_leakage(path, masters):
    """Area and cell leakage of each named cell, and the leakage unit in W"""
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?)W"?', text)
    if unit is None:
        raise AreaError(f"{path}: no leakage_power_unit")
    scale = int(unit.group(1)) * {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[unit.group(2)]
    figures = {}
    for master in masters:
        start = re.search(r'\bcell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)\s*{', text)
        if start is None:
            raise AreaError(f"{path}: no cell {master}")
        body = text[start.end():start.end() + 4000]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", body)
        if area is None or leakage is None:
            raise AreaError(f"{path}: cell {master} gives no area or cell_leakage_power")
        figures[master] = (float(area.group(1)), float(leakage.group(1)) * scale)
    return figures


def read_def(path, patterns):
    """Rows (y to site width and count) and the placed cells that match a pattern"""
    rows = {}
    cells = []
    microns = None
    in_components = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            microns = float(line.split()[3])
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if match is None:
                raise AreaError(f"{path}:{number}: cannot parse the row: {line.strip()}")
            rows[int(match.group(3))] = (int(match.group(2)), int(match.group(4)), int(match.group(5)))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            if not any(fnmatch.fnmatchcase(words[2], pattern) for pattern in patterns):
                continue
            match = COMPONENT.match(line)
            if match is None:
                raise AreaError(f"{path}:{number}: a filler or decap cell without a place: {line.strip()}")
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if microns is None:
        raise AreaError(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        raise AreaError(f"{path}: no ROW")
    return microns, rows, cells


def region_of(x, y, regions):
    """The smallest planned region whose boxes hold the point"""
    best = None
    for name, _, boxes in regions:
        for box in boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                size = (box[2] - box[0]) * (box[3] - box[1])
                if best is None or size < best[1]:
                    best = (name, size)
    return best[0] if best else "outside"


def main():
    parser = argparse.ArgumentParser(description="Count the decap cells of a filled DEF by planned region.")
    parser.add_argument("def_file")
    parser.add_argument("--regions", required=True, help="planned regions, as the global placement stage writes them")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the leakage")
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--filler", default="sg13g2_fill_*")
    parser.add_argument("--report", help="write the report here as well")
    arguments = parser.parse_args()

    try:
        regions = read_regions(arguments.regions)
        widths = {macro: width for macro, (width, _) in read_lef_dimensions(arguments.lef).items()}
        progress(f"reading {arguments.def_file}")
        microns, rows, cells = read_def(arguments.def_file, [arguments.decap, arguments.filler])
        decaps = [cell for cell in cells if fnmatch.fnmatchcase(cell[1], arguments.decap)]
        if not decaps:
            raise AreaError(f"{arguments.def_file} holds no cell matching {arguments.decap}")
        masters = sorted({cell[1] for cell in decaps})
        figures = read_leakage(arguments.liberty, masters)
        for _, master, _, _ in cells:
            if master not in widths:
                raise AreaError(f"{master} is not in {arguments.lef}")

        # Count and sum the decaps of each region
        by_region = defaultdict(lambda: [0, 0.0, 0.0])
        by_master = defaultdict(int)
        for _, master, x, y in decaps:
            region = region_of(x / microns, y / microns, regions)
            area, leakage = figures[master]
            by_region[region][0] += 1
            by_region[region][1] += area
            by_region[region][2] += leakage
            by_master[master] += 1

        # Group the filler and decap cells of each row into runs of abutting cells
        by_row = defaultdict(list)
        for _, master, x, y in cells:
            if y not in rows:
                raise AreaError(f"a cell at y {y / microns:.2f} um stands on no row")
            by_row[y].append((x, master))
        site = {y: step for y, (_, _, step) in rows.items()}
        narrow_sites = 0
        left_sites = 0
        left_runs = []
        decap_sites = 0
        rows_without = 0
        for y, placed in by_row.items():
            placed.sort()
            runs = []
            for x, master in placed:
                width = round(widths[master] * microns)
                if runs and runs[-1][1] == x:
                    runs[-1][1] = x + width
                    runs[-1][2].append(master)
                else:
                    runs.append([x, x + width, [master]])
            has_decap = False
            for start, end, masters_in_run in runs:
                sites = (end - start) // site[y]
                decap_count = sum(1 for master in masters_in_run if fnmatch.fnmatchcase(master, arguments.decap))
                if decap_count:
                    has_decap = True
                    decap_sites += sum(round(widths[master] * microns) // site[y] for master in masters_in_run
                                       if fnmatch.fnmatchcase(master, arguments.decap))
                    narrow_sites += sum(round(widths[master] * microns) // site[y] for master in masters_in_run
                                        if not fnmatch.fnmatchcase(master, arguments.decap))
                elif sites < 4:
                    narrow_sites += sites
                else:
                    left_sites += sites
                    left_runs.append((start / microns, y / microns, sites))
            if not has_decap:
                rows_without += 1
        rows_without += len(set(rows) - set(by_row))
    except (AreaError, OSError, ValueError) as error:
        sys.exit(f"decaps: {error}")

    total = [sum(values[0] for values in by_region.values()), sum(values[1] for values in by_region.values()),
             sum(values[2] for values in by_region.values())]
    lines = [f"Decap cells in {arguments.def_file}", f"Regions from {arguments.regions}, leakage from {arguments.liberty}", "",
             f"{'region':<12} {'decaps':>8} {'area um2':>11} {'leakage uW':>11}",
             f"{'-' * 12} {'-' * 8} {'-' * 11} {'-' * 11}"]
    for region in sorted(by_region, key=lambda name: -by_region[name][1]):
        count, area, leakage = by_region[region]
        lines.append(f"{region:<12} {count:>8,} {area:>11,.1f} {leakage * 1e6:>11.2f}")
    lines.append(f"{'all':<12} {total[0]:>8,} {total[1]:>11,.1f} {total[2] * 1e6:>11.2f}")
    lines.append("")
    lines.append("By cell: " + ", ".join(f"{master} {count:,}" for master, count in sorted(by_master.items())))
    lines.append(f"Free sites: {decap_sites:,} under decaps, {narrow_sites:,} under filler cells in gaps or "
                 f"remainders under four sites, {left_sites:,} under filler cells in {len(left_runs)} runs of four "
                 f"sites or more")
    lines.append(f"Rows without a decap: {rows_without} of {len(rows)}")
    for x, y, sites in left_runs[:20]:
        lines.append(f"  run of {sites} filler sites without a decap at ({x:.2f}, {y:.2f})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)


if __name__ == "__main__":
    main()
