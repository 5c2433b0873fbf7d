#!/usr/bin/env python3
"""Two extractions of one layout, net by net"""

import argparse
import re
import statistics
import sys
from collections import defaultdict


def read_spef(path):
    """Total capacitance (pF) and resistance (ohm) of every net."""
    names, nets = {}, {}
    net, section = None, None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT" and fields[1:] != ["1", "PF"] or fields[0] == "*R_UNIT" and fields[1:] != ["1", "OHM"]:
                sys.exit(f"compare-spef: {path} line {number}: units {' '.join(fields)}, expected 1 PF and 1 OHM")
            if fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"compare-spef: {path} line {number}: unparsed '{line.strip()}'")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net, section = None, None
            elif net is None and re.fullmatch(r"\*\d+", fields[0]) and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"compare-spef: {path} line {number}: unparsed resistor '{line.strip()}'")
                nets[net][1] += float(fields[3])
    if not nets:
        sys.exit(f"compare-spef: {path} holds no net")
    return nets


def read_rules(path):
    """Non-default rule of each net in a DEF."""
    rules = {}
    with open(path) as def_file:
        in_nets = False
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    net = match.group(1)
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
                if rule:
                    rules[net] = rule.group(1)
    return rules


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEFs of one layout, by non-default rule.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the nets' rules")
    parser.add_argument("--net", action="append", default=[], help="a net to print in full")
    args = parser.parse_args()

    print(f"compare-spef: reading {args.first}", flush=True)
    first = read_spef(args.first)
    print(f"compare-spef: reading {args.second}", flush=True)
    second = read_spef(args.second)
    rules = read_rules(args.def_file)
    only = set(first) ^ set(second)
    print(f"compare-spef: {len(first)} and {len(second)} nets, {len(only)} in one file only")

    groups = defaultdict(list)
    for net in set(first) & set(second):
        if first[net][0] > 0:
            groups[rules.get(net, "default")].append(net)
    print(f"{'rule':<14} {'nets':>7} {'C first pF':>11} {'C second pF':>12} {'ratio':>7} {'median':>7} "
          f"{'R ratio median':>15}")
    for rule, nets in sorted(groups.items()):
        ratios = [second[net][0] / first[net][0] for net in nets]
        resistances = [second[net][1] / first[net][1] for net in nets if first[net][1] > 0]
        total_first = sum(first[net][0] for net in nets)
        total_second = sum(second[net][0] for net in nets)
        print(f"{rule:<14} {len(nets):>7} {total_first:>11.2f} {total_second:>12.2f} {total_second / total_first:>7.4f} "
              f"{statistics.median(ratios):>7.4f} {statistics.median(resistances) if resistances else float('nan'):>15.4f}")
    for net in args.net:
        if net not in first or net not in second:
            sys.exit(f"compare-spef: net {net} is not in both files")
        print(f"net {net}: C {first[net][0] * 1000:.2f} / {second[net][0] * 1000:.2f} fF, "
              f"R {first[net][1]:.1f} / {second[net][1]:.1f} ohm")


if __name__ == "__main__":
    main()
