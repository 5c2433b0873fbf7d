#!/usr/bin/env python3
"""Sign-off feed point files"""

import argparse
import re
import sys
from pathlib import Path

# Every chip strap of the assumed 150 um grid, then every second, third,
# fourth, sixth and ninth one, the last being one strap a net over the
# block, and grids that feed only some TopMetal1 straps
DEFAULT_GRIDS = ["150", "300", "450", "600", "900", "1350", "900:2", "900:4", "1350:4"]

ORDINALS = {1: "every", 2: "every second", 3: "every third", 4: "every fourth"}

STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def vertical_straps(path, layer):
    """Units, the die's y extent and the vertical stripes of each special net on one layer, as (x, y_low, y_high)."""
    units = None
    die_y = None
    straps = {}
    net = None
    in_special = False
    with open(path) as file:
        for line in file:
            if not in_special:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die_y = (numbers[1], numbers[3])
                elif line.startswith("SPECIALNETS"):
                    in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            match = STRIPE.search(line)
            if match is None or match.group(1) != layer:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2 and y1 != y2:
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die_y is None or not in_special:
        raise ValueError(f"{path} has no units, die area or special nets")
    return units, die_y, straps


def feed_points(straps, first, pitch, every, die_y):
    """Crossings of every n-th strap, from the west, with chip straps at first + k * pitch."""
    chosen = sorted(straps)[::every]
    points = []
    y = first
    while y <= die_y[1]:
        if y >= die_y[0]:
            points.extend((x, y) for x, y_low, y_high in chosen if y_low <= y <= y_high)
        y += pitch
    return len(chosen), points


def grid_name(pitch, every):
    return f"pitch{pitch}" if every == 1 else f"pitch{pitch}_every{every}"


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off feed points of chip strap grids.")
    parser.add_argument("def_file", help="final layout, whose straps are fed")
    parser.add_argument("--grid", action="append", metavar="PITCH[:EVERY]",
                        help="pitch of each net's chip straps in um, and which TopMetal1 straps are fed "
                             f"(every one by default); default: {' '.join(DEFAULT_GRIDS)}")
    parser.add_argument("--strap", action="append", metavar="NET:Y",
                        help="y of the lowest chip strap of a net, in um; default VDD:40.5 VSS:115.5")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the block's straps")
    parser.add_argument("--out-dir", default="signoff/feeds")
    args = parser.parse_args()

    # Read the block's straps
    try:
        units, die_y, straps = vertical_straps(args.def_file, args.layer)
    except (OSError, ValueError) as error:
        print(f"feed-points: FAIL, cannot read {args.def_file}: {error}")
        return 1
    first_strap = {}
    for entry in args.strap or ["VDD:40.5", "VSS:115.5"]:
        net, _, value = entry.partition(":")
        first_strap[net] = value
    for net in first_strap:
        if not straps.get(net):
            print(f"feed-points: FAIL, {net} has no vertical {args.layer} straps in {args.def_file}")
            return 1
        print(f"feed-points: {net}: {len(straps[net])} {args.layer} straps")

    # Write one file for each grid
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for grid in args.grid or DEFAULT_GRIDS:
        pitch_text, _, every_text = grid.partition(":")
        every = int(every_text or 1)
        pitch = round(float(pitch_text) * units)
        if pitch <= 0 or every < 1:
            print(f"feed-points: FAIL, grid {grid} needs a positive pitch and strap step")
            return 1
        lines = []
        counts = []
        for net, first_text in first_strap.items():
            fed, points = feed_points(straps[net], round(float(first_text) * units), pitch, every, die_y)
            if not points:
                print(f"feed-points: FAIL, grid {grid} crosses no {args.layer} strap of {net}")
                return 1
            counts.append(f"{net} {len(points)} on {fed} straps")
            lines.append(f"{net} = [")
            lines.extend(f'  ["{args.layer}", {x / units}, {y / units}],' for x, y in points)
            lines.append("]")
        which = ORDINALS.get(every, f"every {every}th")
        straps_text = ", ".join(f"{net} from y = {value} um" for net, value in first_strap.items())
        header = [
            f"# Generated by scripts/feed_points.py from {args.def_file}, do not edit",
            f"# Chip straps every {pitch_text} um a net ({straps_text}) over {which} {args.layer} strap",
            "",
            "[power.sources]",
        ]
        path = out_dir / f"{grid_name(pitch_text, every)}.toml"
        path.write_text("\n".join(header + lines) + "\n")
        print(f"feed-points: {path}: points of {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
