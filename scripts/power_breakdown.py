#!/usr/bin/env python3
"""Power by unit and kind"""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_breakdown as area  # noqa: E402

KIND_RULE = """\
Kinds. Clock tree: the clock tree buffers and inverters and the integrated
clock gates. Sequential: the flops and their copies. Macro: the SRAMs.
Combinational: every other cell, repair, hold, reset and scan enable tree
buffers, port buffers, tie and physical cells included. The finer kinds are
those of the area breakdown, and so are the units."""

# Sign-off figure of each kind
FIGURES = {
    "clock tree": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}
KINDS = list(FIGURES)
PARTS = ("internal", "switching", "leakage")
REQUIRED_FIGURES = ["power_mw"] + [f"{part}_power_mw" for part in PARTS] + list(FIGURES.values())
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 1e-3


class PowerError(Exception):
    pass


def progress(message):
    print(f"power: {message}", file=sys.stderr, flush=True)


def power_kind(area_kind, cell):
    if area_kind in ("clock tree", "clock gate"):
        return "clock tree"
    if area_kind == "flop" or (area_kind == "clone" and cell.sequential):
        return "sequential"
    if area_kind == "macro":
        return "macro"
    return "combinational"


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise PowerError(f"cannot read the sign-off report {path}: {error}")
    except json.JSONDecodeError as error:
        raise PowerError(f"cannot parse the sign-off report {path}: {error}")
    section = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not isinstance(section, dict):
        raise PowerError(f"{path} has no power section (checks.power)")
    if section.get("status") != "pass":
        raise PowerError(f"the power check of {path} has status {section.get('status')!r}, not pass")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise PowerError(f"{path} has no figures section")
    values = {}
    for name in REQUIRED_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise PowerError(f"{path} has no figure {name}")
        values[name] = float(value)
    for name in ("workload_ns",):
        if isinstance(figures.get(name), (int, float)):
            values[name] = float(figures[name])
    return values


def read_instances(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise PowerError(f"cannot read the instance power {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise PowerError(f"{path}:1: expected the header {' '.join(HEADER)}, found '{line.strip()}'")
                continue
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                raise PowerError(f"{path}:{number}: a figure is not finite: '{line.strip()}'")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_groups(path):
    groups = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read the sign-off clock listing {path}: {error}")
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if not groups:
        raise PowerError(f"{path} holds no GROUP line")
    return groups


def format_power(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power run down by unit and kind.",
                                     epilog=KIND_RULE + "\n\n" + area.PLACEMENT_RULE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with its nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--groups", help="the sign-off run's power/clocks.log, to list where its groups differ")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, which names its tree")
    parser.add_argument("--report", dest="text", help="write the tables here as well")
    parser.add_argument("--csv", help="write the figures here")
    arguments = parser.parse_args()

    # Read the run
    progress(f"reading {arguments.report}")
    figures = read_report(arguments.report)
    progress(f"reading {arguments.instances}")
    instances = read_instances(arguments.instances)
    progress(f"{len(instances)} instances")

    # Read the layout and place every instance in a unit
    cells = {}
    try:
        for path in arguments.liberty:
            area.read_liberty(path, cells, False)
        for path in arguments.macro_liberty:
            area.read_liberty(path, cells, True)
        progress(f"reading {arguments.def_file}")
        design = area.read_def(arguments.def_file)
        for master in sorted(set(design.masters)):
            if master not in cells:
                raise PowerError(f"master {master} of the DEF is not in the Liberty files given")
        kinds = area.classify(design, cells, arguments.scan_enable)
        drivers, sinks, inputs, outputs = area.build_graph(design, cells)
        area.mark_clone_buffers(design, kinds, sinks, outputs)
        units, by_name, by_fanout, by_source = area.place_units(design, cells, kinds, drivers, sinks, inputs, outputs)
    except area.AreaError as error:
        raise PowerError(str(error))
    progress(f"units: {by_name} by name, {by_fanout} by fanout, {by_source} by source")

    # Match the two lists
    missing = sorted(set(instances) - set(design.index))
    if missing:
        raise PowerError(f"{len(missing)} instances of {arguments.instances} are not in the DEF: {', '.join(missing[:5])}")
    unlisted = sorted(set(design.index) - set(instances))
    if unlisted:
        raise PowerError(f"{len(unlisted)} instances of the DEF have no power in {arguments.instances}: "
                         f"{', '.join(unlisted[:5])}")
    mismatched = [name for name, (cell, _) in instances.items() if design.masters[design.index[name]] != cell]
    if mismatched:
        name = mismatched[0]
        raise PowerError(f"{len(mismatched)} instances have another master in the DEF, such as {name} "
                         f"({instances[name][0]} against {design.masters[design.index[name]]})")

    # Hold the sums to the report
    sums = [0.0, 0.0, 0.0, 0.0]
    for _, values in instances.values():
        for position, value in enumerate(values):
            sums[position] += value
    checks = [("power_mw", sums[3])] + [(f"{part}_power_mw", sums[position]) for position, part in enumerate(PARTS)]
    comparison = []
    for name, watts in checks:
        reported = figures[name]
        difference = watts * 1e3 - reported
        allowed = TOLERANCE * figures["power_mw"]
        comparison.append((name, reported, watts * 1e3, difference))
        if abs(difference) > allowed:
            raise PowerError(f"the instances sum to {watts * 1e3:.4f} mW of {name}, against {reported:.4f} mW in the "
                             f"report, {difference:+.4f} mW, more than {TOLERANCE:.1%} of power_mw")
    progress(f"instances sum to {sums[3] * 1e3:.4f} mW, report {figures['power_mw']:.4f} mW")

    # Sum by unit, kind and finer kind
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_module = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_fine = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cross = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kind_of = {}
    for name, (cell, values) in instances.items():
        index = design.index[name]
        fine = kinds[index]
        kind = power_kind(fine, cells[cell])
        kind_of[name] = kind
        unit = units[index]
        for table, key in ((by_kind, kind), (by_unit, unit), (by_module, area.module_of_unit(unit)),
                           (by_fine, (kind, fine)), (cross, (unit, kind))):
            entry = table[key]
            entry[0] += 1
            for position, value in enumerate(values):
                entry[position + 1] += value
    total = sums[3]

    # Compare the kinds with the sign-off groups
    kind_rows = []
    for kind in KINDS:
        entry = by_kind[kind]
        reported = figures[FIGURES[kind]]
        kind_rows.append([kind, f"{entry[0]:,d}", format_power(entry[1]), format_power(entry[2]),
                          format_power(entry[3]), format_power(entry[4]), f"{100 * entry[4] / total:.1f}",
                          FIGURES[kind], f"{reported:.3f}", f"{entry[4] * 1e3 - reported:+.3f}"])
    disagreements = []
    if arguments.groups:
        groups = read_groups(arguments.groups)
        macros = {name for name in instances if kind_of[name] == "macro"}
        for name, (cell, values) in sorted(instances.items()):
            theirs = "macro" if name in macros else groups.get(name, "combinational")
            theirs = "clock tree" if theirs == "clock" else theirs
            if theirs != kind_of[name]:
                disagreements.append((name, cell, kind_of[name], theirs, values[3]))
        progress(f"{len(disagreements)} instances in another sign-off group")

    # Write the tables
    sections = []
    sections.append("\n".join([
        f"Power breakdown of {arguments.instances}",
        f"Units and kinds from {arguments.def_file}",
        "",
        KIND_RULE,
        "",
        f"instances: {len(instances):,d}; units: {by_name:,d} by name, {by_fanout:,d} by fanout, {by_source:,d} by source",
    ]))
    rows = [[name, f"{reported:.4f}", f"{summed:.4f}", f"{difference:+.4f}"]
            for name, reported, summed, difference in comparison]
    sections.append("Sign-off figures against the instance sum (mW)\n\n"
                    + area.format_table(["figure", "report", "instances", "difference"], rows, "lrrr"))
    sections.append("By kind (mW), against the sign-off figure of each\n\n"
                    + area.format_table(["kind", "cells", "internal", "switching", "leakage", "total", "%",
                                         "sign-off figure", "report", "difference"], kind_rows, "lrrrrrrlrr"))
    if arguments.groups:
        moved = defaultdict(lambda: [0, 0.0])
        for _, _, ours, theirs, watts in disagreements:
            moved[(ours, theirs)][0] += 1
            moved[(ours, theirs)][1] += watts
        rows = [[ours, theirs, f"{moved[(ours, theirs)][0]:,d}", format_power(moved[(ours, theirs)][1])]
                for ours, theirs in sorted(moved)]
        text = (f"Instances in another sign-off group ({arguments.groups})\n\n"
                + (area.format_table(["kind here", "sign-off group", "cells", "total"], rows, "llrr") if rows
                   else "none: every kind here equals the sign-off group"))
        sections.append(text)
    rows = []
    for kind, fine in sorted(by_fine, key=lambda key: (KINDS.index(key[0]), -by_fine[key][4])):
        entry = by_fine[(kind, fine)]
        rows.append([kind, fine, f"{entry[0]:,d}", format_power(entry[1]), format_power(entry[2]),
                     format_power(entry[3]), format_power(entry[4]), f"{100 * entry[4] / total:.1f}"])
    sections.append("By finer kind (mW)\n\n" + area.format_table(
        ["kind", "finer kind", "cells", "internal", "switching", "leakage", "total", "%"], rows, "llrrrrrr"))
    for title, table in (("unit", by_unit), ("module", by_module)):
        order = sorted(table, key=lambda key: (-table[key][4], key))
        rows = []
        for key in order:
            entry = table[key]
            if title == "unit":
                shares = [format_power(cross[(key, kind)][4]) if (key, kind) in cross else "" for kind in KINDS]
            else:
                shares = [format_power(sum(cross[(unit, kind)][4] for unit in by_unit
                                           if area.module_of_unit(unit) == key and (unit, kind) in cross))
                          for kind in KINDS]
                shares = [value if value != "0.000" else "" for value in shares]
            rows.append([key, f"{entry[0]:,d}"] + shares + [format_power(entry[1]), format_power(entry[2]),
                                                          format_power(entry[3]), format_power(entry[4]),
                                                          f"{100 * entry[4] / total:.1f}"])
        sections.append(f"By {title} and kind (mW)\n\n" + area.format_table(
            [title, "cells"] + KINDS + ["internal", "switching", "leakage", "total", "%"], rows, "lr" + "r" * 9))
    report = "\n\n".join(sections) + "\n"
    sys.stdout.write(report)
    if arguments.text:
        Path(arguments.text).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.text).write_text(report)
        progress(f"wrote {arguments.text}")

    # Write the figures in W
    if arguments.csv:
        Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "unit", "kind", "finer_kind", "cells", "internal_w", "switching_w", "leakage_w",
                             "total_w", "signoff_figure", "signoff_w"])
            writer.writerow(["total", "", "", "", len(instances)] + [f"{value:.6e}" for value in sums]
                            + ["power_mw", f"{figures['power_mw'] / 1e3:.6e}"])
            for kind in KINDS:
                writer.writerow(["kind", "", kind, "", by_kind[kind][0]] + [f"{value:.6e}" for value in by_kind[kind][1:]]
                                + [FIGURES[kind], f"{figures[FIGURES[kind]] / 1e3:.6e}"])
            for kind, fine in sorted(by_fine):
                entry = by_fine[(kind, fine)]
                writer.writerow(["finer", "", kind, fine, entry[0]] + [f"{value:.6e}" for value in entry[1:]] + ["", ""])
            for unit, kind in sorted(cross):
                entry = cross[(unit, kind)]
                writer.writerow(["cross", unit, kind, "", entry[0]] + [f"{value:.6e}" for value in entry[1:]] + ["", ""])
            for name, cell, ours, theirs, watts in disagreements:
                writer.writerow(["moved", name, ours, theirs, 1, "", "", "", f"{watts:.6e}", "", ""])
        progress(f"wrote {arguments.csv}")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
