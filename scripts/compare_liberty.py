#!/usr/bin/env python3
"""Liberty view comparison"""

import argparse
import bisect
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def group_end(text, start):
    depth = 1
    end = start
    while depth:
        depth += (text[end] == "{") - (text[end] == "}")
        end += 1
    return end


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_library(path):
    """Pins with their bodies, and each table template's variables and indices."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end())]
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = {number: numbers(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
        templates[match.group(1)] = [(name, indices.get(number, [])) for number, name in sorted(variables)]
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pins[match.group(1)] = text[match.end():group_end(text, match.end())]
    if not pins:
        sys.exit(f"compare_liberty: no pins in {path}")
    return pins, templates


def arcs(body, templates):
    """Each timing group's tables, keyed by related pin, type, table and the group's order."""
    found = {}
    seen = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        group = body[timing.end():group_end(body, timing.end())]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
        order = seen[key] = seen.get(key, 0) + 1
        for table in re.finditer(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{([^{}]*?)\}", group, re.S):
            values = re.search(r"values\s*\(([^;]*)\)\s*;", table.group(3), re.S)
            if not values:
                continue
            axes = [list(axis) for axis in templates.get(table.group(2), [])]
            for number, axis_values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', table.group(3)):
                axes[int(number) - 1][1] = numbers(axis_values)
            found[key + (table.group(1), order)] = (axes, numbers(values.group(1)))
    return found


def interpolate(axes, values, point):
    """Value of a table of one or two axes at a point, linear and extrapolated past the ends."""
    if not axes or len(values) == 1:
        return values[0]

    def weights(index, x):
        if len(index) == 1:
            return [(0, 1.0)]
        low = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        share = (x - index[low]) / (index[low + 1] - index[low])
        return [(low, 1.0 - share), (low + 1, share)]

    first = weights(axes[0][1], point[0])
    if len(axes) == 1:
        return sum(weight * values[i] for i, weight in first)
    second = weights(axes[1][1], point[1])
    width = len(axes[1][1])
    return sum(wi * wj * values[i * width + j] for i, wi in first for j, wj in second)


def grid(axes):
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(x,) for x in axes[0][1]]
    return [(x, y) for x in axes[0][1] for y in axes[1][1]]


def external(axes):
    """Axes with the output load counted from the port, since a model's load
    index starts at the port net's own capacitance, which a layout changes."""
    shifted = []
    for name, index in axes:
        if name == "total_output_net_capacitance" and index:
            index = [value - index[0] for value in index]
        shifted.append((name, index))
    return shifted


def difference(old, new):
    """Largest change of a table, taken at the old table's points within the new one's load range."""
    old_axes, old_values = old
    new_axes, new_values = external(new[0]), new[1]
    old_axes = external(old_axes)
    if [name for name, _ in old_axes] != [name for name, _ in new_axes]:
        return max(abs(max(new_values) - max(old_values)), abs(min(new_values) - min(old_values))), None
    points = grid(old_axes)
    if len(points) != len(old_values):
        sys.exit("compare_liberty: a table's values do not fill its indices")
    limits = [max(index) if name == "total_output_net_capacitance" else float("inf") for name, index in new_axes]
    pairs = [(point, value) for point, value in zip(points, old_values)
             if all(x <= limit + 1e-9 for x, limit in zip(point, limits))]
    changes = [interpolate(new_axes, new_values, point) - value for point, value in pairs]
    return max(abs(change) for change in changes), changes[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    before, before_templates = read_library(args.before)
    after, after_templates = read_library(args.after)
    if set(before) != set(after):
        sys.exit(f"compare_liberty: pins differ: {sorted(set(before) ^ set(after))[:10]}")

    # Largest change of each pin's tables, with the new table read at the old one's points
    changes = []
    for pin in before:
        old = arcs(before[pin], before_templates)
        new = arcs(after[pin], after_templates)
        if set(old) != set(new):
            changes.append((float("inf"), pin, "arcs added or removed"))
            continue
        worst = 0.0
        worst_arc = ""
        nominal = 0.0
        for key, table in old.items():
            change, first = difference(table, new[key])
            if change > worst:
                worst = change
                worst_arc = " ".join(str(part) for part in key[:3])
                if first is None:
                    worst_arc += " (other axes, extremes compared)"
            if first is not None and abs(first) > abs(nominal):
                nominal = first
        changes.append((worst, pin, worst_arc, nominal))
    changes.sort(key=lambda change: change[:3], reverse=True)
    print(f"compare_liberty: {len(before)} pins, {args.before} against {args.after}")
    print("compare_liberty: largest change over the tables, and the largest at each table's first point "
          "(no input slew, no load beyond the port's own net)")
    for worst, pin, arc, nominal in changes[:args.show]:
        print(f"compare_liberty: {pin:24s} {worst * 1000:8.1f} ps  {nominal * 1000:+8.1f} ps  {arc}")
    print(f"compare_liberty: {sum(1 for change in changes if change[0] >= 0.001)} pins change by 1 ps or more")
    by_nominal = sorted(changes, key=lambda change: abs(change[3]), reverse=True)
    for worst, pin, arc, nominal in by_nominal[:args.show]:
        print(f"compare_liberty: at the first point {pin:24s} {nominal * 1000:+8.1f} ps")


if __name__ == "__main__":
    main()
