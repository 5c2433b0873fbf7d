#!/usr/bin/env python3
"""Area breakdown tables of two releases, side by side"""

import argparse
import csv
import sys


def read(path):
    """Rows of an area breakdown CSV by table and name."""
    figures = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            table = row["table"]
            name = row["unit"] if table == "module" else row["kind"] if table == "kind" else row["name"]
            if table in ("total", "kind", "module"):
                figures[(table, name)] = (int(row["cells"]), float(row["area_um2"]),
                                          int(row["flops"]) if row["flops"] else None)
    if not any(key[0] == "total" for key in figures):
        sys.exit(f"area_compare: no total rows in {path}")
    return figures


def table(title, rows, labels):
    """An RST simple table."""
    widths = [max(len(str(row[i])) for row in rows + [labels]) for i in range(len(labels))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                                 for i, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([title, "", rule, line(labels), rule] + [line(row) for row in rows] + [rule, ""])


def compare(before, after, table_name, names):
    """Rows of cells, area and flops before and after, with the change in area."""
    rows = []
    for name in names:
        old = before.get((table_name, name), (0, 0.0, None))
        new = after.get((table_name, name), (0, 0.0, None))
        change = (new[1] - old[1]) / old[1] * 100 if old[1] else 0.0
        flops = lambda entry: "" if entry[2] is None else f"{entry[2]:,}"
        rows.append([name, f"{old[0]:,}", f"{old[1]:,.0f}", flops(old),
                     f"{new[0]:,}", f"{new[1]:,.0f}", flops(new), f"{change:+.1f}%" if old[1] else "new"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="area breakdown CSV of the earlier release")
    parser.add_argument("after", help="area breakdown CSV of this release")
    parser.add_argument("--title", default="", help="words after 'by unit' and 'by kind' in the titles")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    labels = ["", "cells", "um2", "flops", "cells", "um2", "flops", "area"]

    totals = [name for table_name, name in after if table_name == "total"]
    print(table(f"Totals{args.title}", compare(before, after, "total", totals), labels))
    modules = sorted({name for table_name, name in list(before) + list(after) if table_name == "module"},
                     key=lambda name: -before.get(("module", name), (0, 0.0))[1])
    print(table(f"By unit{args.title}", compare(before, after, "module", modules), labels))
    kinds = [name for table_name, name in before if table_name == "kind"]
    kinds += [name for table_name, name in after if table_name == "kind" and name not in kinds]
    print(table(f"By kind{args.title}", compare(before, after, "kind", kinds), labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
