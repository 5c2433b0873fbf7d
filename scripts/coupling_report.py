#!/usr/bin/env python3
"""Coupling on clock, reset and scan enable nets"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

GROUPS = [
    ("clock trunk", ["clk_trig", "clk_cfg", "clknet_[0-9]*"]),
    ("clock leaf", ["clknet_leaf_*"]),
    ("SRAM clock tap", ["sram_clock*"]),
    ("reset tree upper", ["*_tree_root_net", "*_tree_[2-9]_*_net"]),
    ("reset tree level 1", ["*_tree_1_*_net"]),
    ("reset tree leaf", ["*_tree_0_*_net"]),
]
SCAN_ENABLE = "scan_en_tree_"


def group_of(name):
    if name.startswith(SCAN_ENABLE) or name == "scan_en":
        if fnmatch.fnmatchcase(name, "scan_en_tree_0_*_net"):
            return "scan enable leaf"
        if fnmatch.fnmatchcase(name, "scan_en_tree_1_*_net"):
            return "scan enable level 1"
        return "scan enable upper"
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def read_spef(path):
    names = {}
    pin_net = {}
    ground = defaultdict(float)
    couplings = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                continue
            if net is None:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                continue
            if section == "conn":
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                    pin_net[fields[1]] = net
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground[net] += float(fields[2])
                elif len(fields) == 4:
                    couplings.append((net, fields[1], fields[2], float(fields[3])))
                elif fields:
                    sys.exit(f"coupling report: unparsed capacitance line in {path}: {line.strip()}")
    if not names or not ground:
        sys.exit(f"coupling report: no name map or no capacitances in {path}")
    return names, pin_net, ground, couplings


def node_net(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    head = node.split(":")[0]
    if re.fullmatch(r"\*\d+", head) and head not in pin_net:
        return head
    return pin_net.get(node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--top", type=int, default=10, help="worst nets to list")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--group", help="list the worst nets of this group alone")
    args = parser.parse_args()

    print(f"coupling report: reading {args.spef}")
    names, pin_net, ground, couplings = read_spef(args.spef)
    wanted = {}
    for index, name in names.items():
        group = group_of(name.replace("\\", ""))
        if group:
            wanted[index] = group
    if not wanted:
        sys.exit("coupling report: no clock, reset or scan enable net found")

    # Sum each victim's coupling by aggressor, counting a capacitance once for each side
    coupled = defaultdict(lambda: defaultdict(float))
    for net, first, second, value in couplings:
        other = node_net(second, pin_net)
        if other is None:
            sys.exit(f"coupling report: node {second} belongs to no net")
        if other == net:
            continue
        if net in wanted:
            coupled[net][other] += value
        if other in wanted:
            coupled[other][net] += value

    rows = []
    for index, group in wanted.items():
        aggressors = coupled.get(index, {})
        coupling = sum(aggressors.values())
        total = ground[index] + coupling
        if total <= 0.0:
            continue
        worst = max(aggressors.items(), key=lambda item: item[1], default=(None, 0.0))
        rows.append({
            "net": names[index].replace("\\", ""),
            "group": group,
            "total_ff": total * 1000.0,
            "coupling_ff": coupling * 1000.0,
            "ratio": coupling / total,
            "worst_aggressor": names.get(worst[0], str(worst[0])).replace("\\", "") if worst[0] else "-",
            "worst_ratio": worst[1] / total,
        })

    print(f"{'group':20s} {'nets':>6s} {'mean_ratio':>10s} {'max_ratio':>9s} {'max_bump_mV':>11s}")
    for group in sorted({row["group"] for row in rows}):
        members = [row for row in rows if row["group"] == group]
        mean = sum(row["ratio"] for row in members) / len(members)
        peak = max(row["ratio"] for row in members)
        print(f"{group:20s} {len(members):6d} {mean:10.3f} {peak:9.3f} {peak * args.supply * 1000:11.0f}")

    if args.group:
        rows = [row for row in rows if row["group"] == args.group]
        if not rows:
            sys.exit(f"coupling report: no net in group {args.group}")
    print(f"worst {args.top} nets by coupling ratio{' in ' + args.group if args.group else ''}")
    print(f"{'net':40s} {'group':18s} {'total_fF':>9s} {'coupled_fF':>10s} {'ratio':>6s} {'one_aggr':>8s}  aggressor")
    for row in sorted(rows, key=lambda row: -row["ratio"])[:args.top]:
        print(f"{row['net']:40s} {row['group']:18s} {row['total_ff']:9.1f} {row['coupling_ff']:10.1f} "
              f"{row['ratio']:6.3f} {row['worst_ratio']:8.3f}  {row['worst_aggressor']}")


if __name__ == "__main__":
    main()
