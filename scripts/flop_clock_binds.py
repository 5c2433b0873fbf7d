#!/usr/bin/env python3
"""Bind a clock probe into every flop cell type of a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
FLOP_GROUP = re.compile(r"\bff\s*\(")
CLOCKED_ON = re.compile(r"clocked_on\s*:\s*\"?\s*(!?)\s*([A-Za-z0-9_]+)\s*\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)


def flop_clocks(liberty):
    """Clock pin of each flop cell, from its ff group"""
    text = liberty.read_text()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    clocks = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if not FLOP_GROUP.search(body):
            continue
        clock = CLOCKED_ON.search(body)
        if clock is None:
            raise ValueError(f"flop cell {name} has no simple clocked_on pin")
        clocks[name] = clock.group(2)
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--probe", default="flop_clock_probe")
    parser.add_argument("--output", type=Path, required=True, help="SystemVerilog file of bind statements")
    parser.add_argument("--count", type=Path, required=True, help="file for the number of flops")
    arguments = parser.parse_args()

    try:
        clocks = flop_clocks(arguments.liberty)
        cells = Counter(match.group(1) for match in INSTANCE.finditer(arguments.netlist.read_text()))
    except (OSError, ValueError) as error:
        print(f"flop-clock-binds: FAIL: {error}", file=sys.stderr)
        return 1
    if not clocks:
        print(f"flop-clock-binds: FAIL: no flop cell in {arguments.liberty}", file=sys.stderr)
        return 1

    # One bind for each flop cell type that the netlist uses
    used = sorted(name for name in cells if name in clocks)
    lines = [f"bind {name} {arguments.probe} u_clock_probe (.clock({clocks[name]}));\n" for name in used]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))

    flops = sum(cells[name] for name in used)
    kinds = ", ".join(f"{cells[name]} {name}" for name in used)
    arguments.count.write_text(f"{flops}\n")
    print(f"flop-clock-binds: {flops} flops in {arguments.netlist} ({kinds or 'none'})")
    return 0 if flops else 1


if __name__ == "__main__":
    sys.exit(main())
