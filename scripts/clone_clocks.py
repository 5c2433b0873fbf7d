#!/usr/bin/env python3
"""Register copies against their sources' clocks"""

import argparse
import re
import sys
from pathlib import Path

GATE_MASTER = re.compile(r"sg13g2_s?lgcp")
REPEATER_MASTER = re.compile(r"sg13g2_(buf|inv)_")
COPY_NAME = re.compile(r"^(.*)_clone\d+$")


def read_def(path):
    text = Path(path).read_text()
    try:
        components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    except IndexError:
        sys.exit(f"clone_clocks: {path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s+- (\S+) (\S+) ", components, re.M))
    drivers = {}
    net_of = {}
    for statement in nets.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            net_of[(inst, pin)] = name.group(1)
            if inst == "PIN" or pin in ("X", "Y", "GCLK", "Q"):
                drivers[name.group(1)] = (inst, pin)
    return masters, drivers, net_of


def clock_root(net, masters, drivers, net_of):
    """The clock gate or port behind a clock net, through buffers and inverters"""
    for _ in range(100):
        if net is None or net not in drivers:
            return None
        inst, pin = drivers[net]
        if inst == "PIN":
            return f"port {pin}"
        if GATE_MASTER.match(masters[inst]):
            return f"gate {inst}"
        if not REPEATER_MASTER.match(masters[inst]):
            return f"cell {inst}"
        net = net_of.get((inst, "A"))
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every register copy takes its source's clock root.")
    parser.add_argument("def_file")
    parser.add_argument("--plant", action="store_true",
                        help="move the first copy's clock pin to another root's net before checking, as a bad input")
    arguments = parser.parse_args()

    masters, drivers, net_of = read_def(arguments.def_file)
    copies = sorted(name for name in masters if COPY_NAME.match(name))
    print(f"clone_clocks: {len(copies)} copies in {arguments.def_file}")
    if not copies:
        sys.exit("clone_clocks: FAIL, no register copy to check")
    if arguments.plant:
        source = COPY_NAME.match(copies[0]).group(1)
        own = clock_root(net_of.get((source, "CLK")), masters, drivers, net_of)
        other = next(net for (inst, pin), net in net_of.items()
                     if pin == "CLK" and clock_root(net, masters, drivers, net_of) not in (None, own))
        net_of[(copies[0], "CLK")] = other
        print(f"clone_clocks: planted {copies[0]}/CLK on {other}")

    roots = {}
    problems = []
    for copy in copies:
        source = COPY_NAME.match(copy).group(1)
        if source not in masters:
            problems.append(f"{copy} has no source {source}")
            continue
        copy_root = clock_root(net_of.get((copy, "CLK")), masters, drivers, net_of)
        source_root = clock_root(net_of.get((source, "CLK")), masters, drivers, net_of)
        if copy_root is None or copy_root != source_root:
            problems.append(f"{copy} is clocked from {copy_root}, its source {source} from {source_root}")
        roots[source_root] = roots.get(source_root, 0) + 1
    for root, count in sorted(roots.items(), key=lambda item: str(item[0])):
        print(f"clone_clocks: {count} copies of registers clocked from {root}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("CLONE CLOCKS FAIL" if problems else "CLONE CLOCKS PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
