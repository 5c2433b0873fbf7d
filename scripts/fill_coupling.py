#!/usr/bin/env python3
"""Capacitance added by metal fill"""

import argparse
import sys

CLOCK_PREFIXES = ("clknet_", "sram_clock")
CLOCK_PORTS = ("clk_trig", "clk_cfg")
BINS = [0.0, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0, 100.0]


def read_spef(path):
    """Total, ground and coupling capacitance of each net in pF, by net name."""
    names = {}
    totals = {}
    ground = {}
    coupling = {}
    net = None
    in_caps = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = float(fields[2])
                ground[net] = 0.0
                coupling[net] = 0.0
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
                if net is None:
                    fields = line.split()
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1]
            elif in_caps and line.strip():
                fields = line.split()
                if len(fields) == 3:
                    ground[net] += float(fields[2])
                elif len(fields) == 4:
                    coupling[net] += float(fields[3])
                else:
                    sys.exit(f"fill_coupling: unparsed capacitance line in {path}: {line.strip()}")
    if not totals:
        sys.exit(f"fill_coupling: no net in {path}")
    return totals, ground, coupling


def is_clock(name):
    return name.startswith(CLOCK_PREFIXES) or name in CLOCK_PORTS


def main():
    parser = argparse.ArgumentParser(description="Compare each net's capacitance in SPEF files without and with fill.")
    parser.add_argument("without_fill")
    parser.add_argument("with_fill")
    parser.add_argument("--report", required=True, help="file for the per-net table")
    parser.add_argument("--worst", type=int, default=20, help="nets listed by the largest increase")
    args = parser.parse_args()

    before, ground_before, coupling_before = read_spef(args.without_fill)
    print(f"fill_coupling: read {len(before)} nets from {args.without_fill}", flush=True)
    after, ground_after, coupling_after = read_spef(args.with_fill)
    print(f"fill_coupling: read {len(after)} nets from {args.with_fill}", flush=True)
    if set(before) != set(after):
        sys.exit(f"fill_coupling: the files hold different nets ({len(set(before) ^ set(after))} differ)")

    # Sum the block, count couplings once
    lines = []
    total_before = sum(before.values())
    total_after = sum(after.values())
    lines.append(f"{'':26s} {'without':>10s} {'with':>10s} {'added':>10s}")
    for label, first, second in [
        ("net total (pF)", total_before, total_after),
        ("ground (pF)", sum(ground_before.values()), sum(ground_after.values())),
        ("coupling, once (pF)", sum(coupling_before.values()) / 2, sum(coupling_after.values()) / 2),
    ]:
        lines.append(f"{label:26s} {first:10.3f} {second:10.3f} {second - first:+10.3f}")
    lines.append(f"added {100 * (total_after / total_before - 1):+.1f}% over {len(before)} nets")

    # Count nets by the capacitance added, in fF
    added = {net: 1000 * (after[net] - before[net]) for net in before}
    lines.append("")
    lines.append("added (fF)    nets")
    lower = [value for value in added.values() if value < BINS[0]]
    lines.append(f"{'< 0':12s} {len(lower):6d}")
    for low, high in zip(BINS, BINS[1:] + [float("inf")]):
        count = sum(1 for value in added.values() if low <= value < high)
        label = f"{low:g} to {high:g}" if high != float("inf") else f">= {low:g}"
        lines.append(f"{label:12s} {count:6d}")

    # List the largest increases, and every clock net by group
    lines.append("")
    lines.append(f"{'net':60s} {'without fF':>10s} {'with fF':>10s} {'added fF':>10s} {'added %':>8s}")
    worst = sorted(added, key=added.get, reverse=True)[:args.worst]
    for net in worst:
        lines.append(f"{net:60s} {1000 * before[net]:10.2f} {1000 * after[net]:10.2f} {added[net]:10.2f} "
                     f"{100 * added[net] / max(1000 * before[net], 1e-9):8.1f}")
    clocks = [net for net in before if is_clock(net)]
    clock_before = sum(before[net] for net in clocks)
    clock_after = sum(after[net] for net in clocks)
    lines.append("")
    lines.append(f"clock nets: {len(clocks)}, {1000 * clock_before:.1f} fF -> {1000 * clock_after:.1f} fF "
                 f"({100 * (clock_after / clock_before - 1):+.1f}%), largest increase "
                 f"{max(added[net] for net in clocks):.2f} fF")
    for net in sorted(clocks, key=added.get, reverse=True)[:10]:
        lines.append(f"{net:60s} {1000 * before[net]:10.2f} {1000 * after[net]:10.2f} {added[net]:10.2f} "
                     f"{100 * added[net] / max(1000 * before[net], 1e-9):8.1f}")

    # Write every net
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n\n")
        report.write(f"{'net':60s} {'without fF':>10s} {'with fF':>10s} {'added fF':>10s}\n")
        for net in sorted(added, key=added.get, reverse=True):
            report.write(f"{net:60s} {1000 * before[net]:10.3f} {1000 * after[net]:10.3f} {added[net]:10.3f}\n")
    print("\n".join(lines))
    print(f"fill_coupling: wrote {args.report}")

    # Stop where the extraction took no notice of the fill
    if total_after <= total_before:
        sys.exit("fill_coupling: the fill adds no capacitance, so the extraction did not see it")


if __name__ == "__main__":
    main()
