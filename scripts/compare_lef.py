#!/usr/bin/env python3
"""LEF abstract comparison"""

import argparse
import re
import sys


def read(path):
    """The abstract's lines without the antenna figures, and each pin's antenna lines."""
    geometry = []
    antenna = {}
    pin = None
    for line in open(path).read().splitlines():
        words = line.split()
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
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
    if old_geometry != new_geometry:
        different = sum(1 for a, b in zip(old_geometry, new_geometry) if a != b) + abs(len(old_geometry) - len(new_geometry))
        print(f"compare_lef: FAIL, the abstract's size, pins or obstructions differ in {different} lines")
        return 1
    print(f"compare_lef: size, pins and obstructions are the same ({len(new_geometry)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
