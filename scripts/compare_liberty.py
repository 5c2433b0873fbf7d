#!/usr/bin/env python3
"""Liberty view comparison"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def read_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        end = start
        while depth:
            depth += (text[end] == "{") - (text[end] == "}")
            end += 1
        pins[match.group(1)] = text[start:end]
    if not pins:
        sys.exit(f"compare_liberty: no pins in {path}")
    return pins


def arcs(body):
    # Each timing group's values, keyed by its related pin, type and table
    found = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        start = timing.end()
        depth = 1
        end = start
        while depth:
            depth += (body[end] == "{") - (body[end] == "}")
            end += 1
        group = body[start:end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
        for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;", group, re.S):
            found[key + (table.group(1),)] = [float(value) for value in NUMBER.findall(table.group(2))]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    before = read_pins(args.before)
    after = read_pins(args.after)
    if set(before) != set(after):
        sys.exit(f"compare_liberty: pins differ: {sorted(set(before) ^ set(after))[:10]}")

    # Largest change of any table entry of each pin
    changes = []
    for pin in before:
        old = arcs(before[pin])
        new = arcs(after[pin])
        if set(old) != set(new):
            changes.append((float("inf"), pin, "arcs added or removed"))
            continue
        worst = 0.0
        worst_arc = ""
        for key, values in old.items():
            if len(values) != len(new[key]):
                sys.exit(f"compare_liberty: {pin} {key} changed its table size")
            for value, other in zip(values, new[key]):
                if abs(other - value) > worst:
                    worst = abs(other - value)
                    worst_arc = " ".join(key)
        changes.append((worst, pin, worst_arc))
    changes.sort(reverse=True)
    print(f"compare_liberty: {len(before)} pins, {args.before} against {args.after}")
    for worst, pin, arc in changes[:args.show]:
        print(f"compare_liberty: {pin:24s} {worst * 1000:8.1f} ps  {arc}")
    print(f"compare_liberty: {sum(1 for worst, _, _ in changes if worst >= 0.001)} pins change by 1 ps or more")


if __name__ == "__main__":
    main()
