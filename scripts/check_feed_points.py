#!/usr/bin/env python3
"""Feed point check"""

import argparse
import re
import sys
import tomllib

WIRE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+(?:SHAPE|STYLE|MASK)\s+\S+)*)"
    r"\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, layer):
    """Units, die box and the rectangles of each special net on one layer."""
    units = None
    die = None
    rectangles = {}
    statement = []
    in_special = False
    with open(path) as file:
        for line in file:
            if not in_special:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("SPECIALNETS"):
                    in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                for match in WIRE.finditer(text):
                    if match.group(1) != layer:
                        continue
                    half = int(match.group(2)) // 2
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    rectangles.setdefault(name, []).append(box)
    if units is None or die is None or not in_special:
        raise ValueError(f"{path} has no units, die area or special nets")
    return units, die, rectangles


def read_sources(path):
    """[power.sources] of a configuration and of the files that it includes, with [vars] filled in."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        name = re.sub(r"\$(\w+)", lambda match: str(config.get("vars", {}).get(match.group(1), match.group(0))), name)
        with open(name, "rb") as file:
            more = tomllib.load(file).get("power", {}).get("sources", {})
        for net in more:
            if net in sources:
                raise ValueError(f"feed points of {net} are given twice, again in {name}")
            sources[net] = more[net]
    if not sources:
        raise KeyError("power.sources")
    return sources


def crossings(straps, first, pitch, die):
    """Crossings of vertical straps with horizontal straps at first + k * pitch inside the die."""
    found = set()
    y = first
    while y <= die[3]:
        if y >= die[1]:
            for x_low, y_low, x_high, y_high in straps:
                if x_high - x_low < y_high - y_low and y_low <= y <= y_high:
                    found.add(((x_low + x_high) // 2, y))
        y += pitch
    return found


def on_shape(point, boxes):
    x, y = point
    return any(x_low <= x <= x_high and y_low <= y <= y_high for x_low, y_low, x_high, y_high in boxes)


def main():
    parser = argparse.ArgumentParser(description="Compare the sign-off feed points with the crossings of the assumed chip straps.")
    parser.add_argument("def_file")
    parser.add_argument("config", help="sign-off configuration, with [power.sources] in it or in a file that it includes")
    parser.add_argument("--strap", action="append", required=True, metavar="NET:Y",
                        help="y of the lowest chip strap of a net, in um")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each net's chip straps, in um")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the block's straps")
    args = parser.parse_args()

    # Read the feed points and the block's straps
    try:
        sources = read_sources(args.config)
        units, die, rectangles = read_def(args.def_file, args.layer)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check-feed-points: FAIL, cannot read the inputs: {error}")
        return 1
    print(f"check-feed-points: {args.def_file} against [power.sources] of {args.config}")

    first_strap = {}
    for entry in args.strap:
        net, _, value = entry.partition(":")
        first_strap[net] = round(float(value) * units)
    pitch = round(args.pitch * units)

    failures = 0
    for net in sorted(set(first_strap) | set(sources)):
        if net not in first_strap:
            print(f"check-feed-points: {net}: FAIL, feed points on a net with no chip strap")
            failures += 1
            continue
        straps = rectangles.get(net, [])
        expected = crossings(straps, first_strap[net], pitch, die)

        # Compare every listed point with the crossings
        listed = {}
        for point in sources.get(net, []):
            layer, x, y = point[0], round(point[1] * units), round(point[2] * units)
            if layer != args.layer:
                print(f"check-feed-points: {net}: FAIL, point ({point[1]}, {point[2]}) on {layer}, not {args.layer}")
                failures += 1
                continue
            if (x, y) in listed:
                print(f"check-feed-points: {net}: FAIL, point ({point[1]}, {point[2]}) listed twice")
                failures += 1
                continue
            listed[(x, y)] = point
            if not on_shape((x, y), straps):
                print(f"check-feed-points: {net}: FAIL, point ({point[1]}, {point[2]}) is on no {args.layer} shape of {net}")
                failures += 1
            elif (x, y) not in expected:
                print(f"check-feed-points: {net}: FAIL, point ({point[1]}, {point[2]}) is at no crossing of a chip strap")
                failures += 1
        for x, y in sorted(expected - set(listed)):
            print(f"check-feed-points: {net}: FAIL, crossing ({x / units}, {y / units}) is not listed")
            failures += 1

        rows = sorted({y for _, y in expected})
        print(f"check-feed-points: {net}: {len(listed)} points listed, {len(expected)} crossings of "
              f"{len(straps)} {args.layer} straps with {len(rows)} chip straps")

    if failures:
        print(f"check-feed-points: FAIL, {failures} faults")
        return 1
    print("check-feed-points: pass, every feed point is at a crossing and every crossing is fed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
