#!/usr/bin/env python3
"""LEF abstract comparison"""

import argparse
import re
import sys


def read(path):
    """The abstract's lines without comments and antenna figures, and each pin's antenna lines."""
    geometry = []
    antenna = {}
    pin = None
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] and words[0].startswith("#"):
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        if words and words[0].startswith("ANTENNA"):
            antenna.setdefault(pin or "", []).append(line.strip())
        else:
            geometry.append(line.rstrip())
    if not any(line.strip().startswith("MACRO") for line in geometry):
        sys.exit(f"compare_lef: no MACRO in {path}")
    return geometry, antenna


def pins(geometry):
    """The abstract's size and each signal pin's side, layer and position along its edge."""
    size = None
    shapes = {}
    supplies = set()
    pin = None
    layer = None
    for line in geometry:
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            layer = None
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            shapes.setdefault(pin, []).append((layer, [float(value) for value in words[1:5]]))
    if size is None:
        sys.exit("compare_lef: no SIZE in the abstract")

    # Place each signal pin on the edge that its shapes touch
    found = {}
    for pin, rects in shapes.items():
        if pin in supplies:
            continue
        places = set()
        for layer, (x1, y1, x2, y2) in rects:
            sides = {"west": x1 <= 1e-3, "east": x2 >= size[0] - 1e-3,
                     "south": y1 <= 1e-3, "north": y2 >= size[1] - 1e-3}
            touching = [side for side, hit in sides.items() if hit]
            if len(touching) != 1:
                sys.exit(f"compare_lef: pin {pin} touches {len(touching)} edges of the abstract")
            side = touching[0]
            along = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
            places.add((side, layer, round(along, 3)))
        if len(places) != 1:
            sys.exit(f"compare_lef: pin {pin} has {len(places)} places on the edges")
        found[pin] = places.pop()
    return size, found


def compare_outline(old_geometry, new_geometry):
    """Check that every pin keeps its side, layer and order along its edge in a new outline."""
    old_size, old_pins = pins(old_geometry)
    new_size, new_pins = pins(new_geometry)
    print(f"compare_lef: size {old_size[0]:g} x {old_size[1]:g} before, {new_size[0]:g} x {new_size[1]:g} after")
    failures = 0
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        print(f"compare_lef: FAIL, pin {pin} is only in the {'first' if pin in old_pins else 'second'} abstract")
        failures += 1
    common = sorted(set(old_pins) & set(new_pins))
    for pin in common:
        if old_pins[pin][:2] != new_pins[pin][:2]:
            print(f"compare_lef: FAIL, pin {pin} moves from {old_pins[pin][0]} on {old_pins[pin][1]} "
                  f"to {new_pins[pin][0]} on {new_pins[pin][1]}")
            failures += 1
    for side in ("west", "east", "south", "north"):
        on_side = [pin for pin in common if old_pins[pin][0] == side and new_pins[pin][0] == side]
        old_order = sorted(on_side, key=lambda pin: (old_pins[pin][2], pin))
        new_order = sorted(on_side, key=lambda pin: (new_pins[pin][2], pin))
        moves = [abs(new_pins[pin][2] - old_pins[pin][2]) for pin in on_side]
        span = lambda table: (min(table[pin][2] for pin in on_side), max(table[pin][2] for pin in on_side))
        if not on_side:
            continue
        print(f"compare_lef: {side}: {len(on_side)} pins, span {span(old_pins)[0]:.2f} to {span(old_pins)[1]:.2f} um before, "
              f"{span(new_pins)[0]:.2f} to {span(new_pins)[1]:.2f} um after, largest move {max(moves):.2f} um")
        if old_order != new_order:
            first = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
            print(f"compare_lef: FAIL, the {side} pins change order from {old_order[first]} ({new_order[first]} now)")
            failures += 1
    if failures:
        print(f"compare_lef: FAIL, {failures} pin differences")
        return 1
    print(f"compare_lef: {len(common)} pins keep their sides, layers and order")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--new-outline", action="store_true",
                        help="the abstract may change size and pin positions, but every pin keeps its side, "
                             "layer and order along its edge")
    args = parser.parse_args()

    old_geometry, old_antenna = read(args.before)
    new_geometry, new_antenna = read(args.after)
    print(f"compare_lef: {args.before} against {args.after}")
    changed = [pin for pin in sorted(set(old_antenna) | set(new_antenna)) if old_antenna.get(pin) != new_antenna.get(pin)]
    def largest(antenna):
        ratios = [(float(value), pin) for pin, lines in antenna.items() for line in lines
                  for value in re.findall(r"ANTENNAMAXAREACAR ([\d.]+)", line)]
        return max(ratios, default=(0.0, "no pin"))

    print(f"compare_lef: antenna figures of {len(changed)} pins differ; largest ANTENNAMAXAREACAR "
          f"{largest(old_antenna)[0]:.1f} at {largest(old_antenna)[1]} before, "
          f"{largest(new_antenna)[0]:.1f} at {largest(new_antenna)[1]} after")
    if args.new_outline:
        return compare_outline(old_geometry, new_geometry)
    if old_geometry != new_geometry:
        different = sum(1 for a, b in zip(old_geometry, new_geometry) if a != b) + abs(len(old_geometry) - len(new_geometry))
        first = next((index for index, (a, b) in enumerate(zip(old_geometry, new_geometry)) if a != b),
                     min(len(old_geometry), len(new_geometry)))
        before = old_geometry[first].strip() if first < len(old_geometry) else "the end"
        after = new_geometry[first].strip() if first < len(new_geometry) else "the end"
        print(f"compare_lef: FAIL, the abstract's size, pins or obstructions differ in {different} lines")
        print(f"compare_lef: first at line {first + 1} of the geometry, {before!r} before, {after!r} after")
        return 1
    print(f"compare_lef: size, pins and obstructions are the same ({len(new_geometry)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
