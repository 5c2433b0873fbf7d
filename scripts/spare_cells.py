#!/usr/bin/env python3
"""Spare cell clusters"""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from check_routes import CheckError, Findings, Layout, read_def, read_lef
from unit_regions import AreaError, inside, read_regions

# Masters of a cluster by role, where a tie role takes either tie cell
ROLES = {
    "nand2_0": ("sg13g2_nand2_1",), "nand2_1": ("sg13g2_nand2_1",),
    "nor2_0": ("sg13g2_nor2_1",), "nor2_1": ("sg13g2_nor2_1",),
    "inv_0": ("sg13g2_inv_2",), "inv_1": ("sg13g2_inv_2",),
    "a21oi": ("sg13g2_a21oi_1",), "o21ai": ("sg13g2_o21ai_1",), "mux2": ("sg13g2_mux2_1",),
    "xor2": ("sg13g2_xor2_1",), "buf": ("sg13g2_buf_4",), "flop": ("sg13g2_sdfrbp_1",),
    "diode": ("sg13g2_antennanp",),
    "tie_0": ("sg13g2_tielo", "sg13g2_tiehi"), "tie_1": ("sg13g2_tielo", "sg13g2_tiehi"),
    "tie_2": ("sg13g2_tielo", "sg13g2_tiehi"), "tie_3": ("sg13g2_tielo", "sg13g2_tiehi"),
}
TIE_ROLES = ("tie_0", "tie_1", "tie_2", "tie_3")
ROLE_NAMES = "|".join(sorted(ROLES, key=len, reverse=True))
NAME_PATTERN = rf"spare_(?P<cluster>[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*?)_(?P<role>{ROLE_NAMES})"

# Classes of the fill, decap, tap and antenna cells, which the distance is not measured from
SKIPPED_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")


def say(text):
    print(f"spare-cells: {text}", file=sys.stderr, flush=True)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif words[:1] == ["SIZE"] and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[:1] == ["END"] and words[1:2] == [site]:
                site = None
    return sites


def read_rows(path, sites, units):
    """Boxes of the DEF's rows in um, read from the lines before COMPONENTS"""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            words = line.split()
            if words[:1] != ["ROW"]:
                continue
            if words[2] not in sites:
                raise CheckError(f"row {words[1]} stands on site {words[2]}, which no LEF defines")
            site_width, site_height = sites[words[2]]
            x, y = int(words[3]) / units, int(words[4]) / units
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) / units if len(words) > 12 else site_width
            step_y = int(words[12]) / units if len(words) > 12 else site_height
            rows.append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
    if not rows:
        raise CheckError(f"{path} has no ROW before its COMPONENTS")
    return rows


class Grid:
    """Free core area on a square grid, macros and their halos blocked"""

    def __init__(self, core, obstacles, pitch):
        self.core = core
        self.pitch = pitch
        self.columns = max(1, math.ceil((core[2] - core[0]) / pitch))
        self.lines = max(1, math.ceil((core[3] - core[1]) / pitch))
        self.blocked = bytearray(self.columns * self.lines)
        for low_x, low_y, high_x, high_y in obstacles:
            first_column = max(0, math.ceil((low_x - core[0]) / pitch - 0.5))
            last_column = min(self.columns - 1, math.floor((high_x - core[0]) / pitch - 0.5))
            first_line = max(0, math.ceil((low_y - core[1]) / pitch - 0.5))
            last_line = min(self.lines - 1, math.floor((high_y - core[1]) / pitch - 0.5))
            for line in range(first_line, last_line + 1):
                start = line * self.columns
                for column in range(first_column, last_column + 1):
                    self.blocked[start + column] = 1

    def centre(self, index):
        column, line = index % self.columns, index // self.columns
        return (self.core[0] + (column + 0.5) * self.pitch, self.core[1] + (line + 0.5) * self.pitch)

    def index(self, x, y):
        """The grid point nearest (x, y) that is not blocked, or None"""
        column = min(self.columns - 1, max(0, int((x - self.core[0]) / self.pitch)))
        line = min(self.lines - 1, max(0, int((y - self.core[1]) / self.pitch)))
        best = None
        for next_line in (line - 1, line, line + 1):
            for next_column in (column - 1, column, column + 1):
                if not (0 <= next_line < self.lines and 0 <= next_column < self.columns):
                    continue
                index = next_line * self.columns + next_column
                if self.blocked[index]:
                    continue
                centre_x, centre_y = self.centre(index)
                offset = abs(centre_x - x) + abs(centre_y - y)
                if best is None or offset < best[0]:
                    best = (offset, index)
        return None if best is None else best[1]

    def spread(self, sources):
        """Steps to the nearest source and that source, breadth first over free points"""
        steps = [-1] * len(self.blocked)
        nearest = [None] * len(self.blocked)
        queue = deque()
        for index, source in sources:
            if steps[index] < 0:
                steps[index] = 0
                nearest[index] = source
                queue.append(index)
        columns = self.columns
        while queue:
            index = queue.popleft()
            column = index % columns
            following = []
            if column > 0:
                following.append(index - 1)
            if column < columns - 1:
                following.append(index + 1)
            if index >= columns:
                following.append(index - columns)
            if index + columns < len(self.blocked):
                following.append(index + columns)
            for neighbour in following:
                if steps[neighbour] < 0 and not self.blocked[neighbour]:
                    steps[neighbour] = steps[index] + 1
                    nearest[neighbour] = nearest[index]
                    queue.append(neighbour)
        return steps, nearest


def smallest_region(x, y, regions):
    best = None
    for name, _, boxes in regions:
        for box in boxes:
            if inside(x, y, [box]):
                area = (box[2] - box[0]) * (box[3] - box[1])
                if best is None or area < best[0]:
                    best = (area, name)
    return "(none)" if best is None else best[1]


def pin_rules(values, option):
    rules = set()
    for value in values:
        role, _, pin = value.partition(":")
        if role not in ROLES or not pin:
            raise CheckError(f"{option} {value}: expected ROLE:PIN with a role of a cluster")
        rules.add((role, pin))
    return rules


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a placed DEF and measure the "
                                                 "distance from every standard cell to its nearest cluster.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard-cell and macro LEF files")
    parser.add_argument("--regions", required=True, help="unit regions, as the global placement stage writes them")
    parser.add_argument("--spare", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--name-pattern", default=NAME_PATTERN,
                        help="regular expression of a spare cell's name, with groups cluster and role")
    parser.add_argument("--drop", help="leave out the clusters whose id matches this expression from its start")
    parser.add_argument("--drop-region", help="leave out the clusters that stand in this unit region")
    parser.add_argument("--limit", type=float, default=170.0, help="largest distance to a cluster, um")
    parser.add_argument("--pitch", type=float, default=5.0, help="grid pitch of the distance, um")
    parser.add_argument("--halo", type=float, default=10.0, help="macro halo where the DEF gives none, um")
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--tie-low", nargs="*", default=["flop:RESET_B", "flop:CLK"],
                        help="ROLE:PIN inputs that must be on a tie-low")
    parser.add_argument("--untied", nargs="*", default=["diode:A"], help="ROLE:PIN inputs that need no tie")
    parser.add_argument("--report", help="write the report here as well")
    arguments = parser.parse_args()

    findings = Findings(f"Spare cell clusters in {arguments.def_file}")

    try:
        if not 1.0 <= arguments.pitch <= 20.0:
            raise CheckError(f"a pitch of {arguments.pitch} um is outside 1 to 20 um")
        tie_low_pins = pin_rules(arguments.tie_low, "--tie-low")
        untied_pins = pin_rules(arguments.untied, "--untied")
        name_pattern = re.compile(arguments.name_pattern)
        drop = re.compile(arguments.drop) if arguments.drop else None
        regions = read_regions(arguments.regions)

        # Read the layout
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        sites = read_sites(arguments.lef)
        say(f"reading {arguments.def_file}")
        units, components, pins, nets = read_def(arguments.def_file)
        layout = Layout(units, components, pins, nets, masters)
        rows = read_rows(arguments.def_file, sites, units)
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

        # Sort the instances into spare cells, macros and measured cells
        clusters = defaultdict(dict)
        dropped = set()
        macros = []
        measured = []
        other_area = 0.0
        for name, component in components.items():
            master = masters.get(component.master)
            if master is None:
                raise CheckError(f"master {component.master} of {plain(name)} is in no LEF")
            if component.x is None:
                raise CheckError(f"instance {plain(name)} is not placed")
            readable = plain(name)
            if fnmatch.fnmatchcase(readable, arguments.spare):
                match = name_pattern.fullmatch(readable)
                if not match:
                    findings.fail(f"{readable} is named like a spare cell but has no known cluster and role")
                    continue
                cluster, role = match.group("cluster"), match.group("role")
                if drop and drop.match(cluster):
                    dropped.add(cluster)
                    continue
                if role in clusters[cluster]:
                    findings.fail(f"cluster {cluster} holds role {role} twice")
                    continue
                clusters[cluster][role] = name
            elif master.kind == "BLOCK" or (master.kind or "").startswith("BLOCK "):
                macros.append(name)
            elif not (master.kind or "").startswith(SKIPPED_CLASSES):
                measured.append(name)
                other_area += master.size[0] * master.size[1]
        say(f"{len(clusters)} clusters, {len(dropped)} dropped by id, {len(macros)} macros, "
            f"{len(measured)} cells measured")
        if not measured:
            raise CheckError("no standard cell to measure from")

        # Leave out a region's clusters
        if arguments.drop_region:
            if arguments.drop_region not in {name for name, _, _ in regions}:
                raise CheckError(f"no unit region {arguments.drop_region} in {arguments.regions}")
            for cluster in list(clusters):
                xs, ys = zip(*(layout.centre(name) for name in clusters[cluster].values()))
                centre = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)
                if smallest_region(*centre, regions) == arguments.drop_region:
                    dropped.add(cluster)
                    del clusters[cluster]
        if not clusters:
            raise CheckError("no spare cluster in the layout" + (" after the drop" if dropped else ""))

        # List each cluster's cells
        spare_cells = sum(len(found) for found in clusters.values())
        findings.add(f"clusters {len(clusters)}, cells {spare_cells}")
        findings.add("")
        findings.add("Cells of each cluster")
        ties_of = {}
        spare_area = 0.0
        cluster_centres = {}
        for cluster in sorted(clusters):
            found = clusters[cluster]
            for role in sorted(set(ROLES) - set(found)):
                findings.fail(f"cluster {cluster} has no {role}")
            xs, ys = [], []
            for role, name in sorted(found.items()):
                component, master = layout.master(name)
                if component.master not in ROLES[role]:
                    findings.fail(f"{plain(name)} is a {component.master}, not a {' or '.join(ROLES[role])}")
                if component.status != "FIXED":
                    findings.fail(f"{plain(name)} is {component.status}, not FIXED")
                spare_area += master.size[0] * master.size[1]
                x, y = layout.centre(name)
                xs.append(x / units)
                ys.append(y / units)
                if role in TIE_ROLES:
                    net = layout.output_net(name)
                    if net is not None:
                        ties_of[net] = (cluster, role, component.master)
            cluster_centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            findings.add(f"  {cluster:<12} {len(found):>3} of {len(ROLES)} at ({cluster_centres[cluster][0]:7.1f} "
                         f"{cluster_centres[cluster][1]:7.1f}), {max(xs) - min(xs):5.1f} x {max(ys) - min(ys):5.1f} um")

        # Count the tie loads, and hold every spare input to a tie of its own cluster
        loads = Counter()
        for cluster in sorted(clusters):
            for role, name in sorted(clusters[cluster].items()):
                if role in TIE_ROLES:
                    continue
                component, master = layout.master(name)
                for pin, direction in sorted(master.directions.items()):
                    if direction != "INPUT" or (role, pin) in untied_pins:
                        continue
                    net = layout.net_of.get((name, pin))
                    tie = ties_of.get(net)
                    if tie is None or tie[0] != cluster:
                        source = "no net" if net is None else f"net {plain(net)}"
                        findings.fail(f"{plain(name)}/{pin} is not on a tie of cluster {cluster} ({source})")
                        continue
                    if (role, pin) in tie_low_pins and tie[2] != "sg13g2_tielo":
                        findings.fail(f"{plain(name)}/{pin} is on {tie[1]}, a {tie[2]}, not on a tie-low")
        for net, (cluster, role, _) in ties_of.items():
            tie_name = clusters[cluster][role]
            loads[(cluster, role)] = sum(1 for instance, _ in nets[net].connections if instance != tie_name)
        findings.add("")
        findings.add(f"Loads of each tie (at most {arguments.max_tie_loads})")
        for cluster in sorted(clusters):
            counts = []
            for role in TIE_ROLES:
                if role not in clusters[cluster]:
                    continue
                count = loads.get((cluster, role), 0)
                counts.append(f"{role} {count}")
                if count > arguments.max_tie_loads:
                    findings.fail(f"{plain(clusters[cluster][role])} drives {count} loads, "
                                  f"over {arguments.max_tie_loads}")
            total = sum(loads.get((cluster, role), 0) for role in TIE_ROLES)
            findings.add(f"  {cluster:<12} {', '.join(counts)}; {total} in all")

        # Sum the cells and area by unit region
        by_region = defaultdict(lambda: [0, 0, 0.0])
        for cluster, found in clusters.items():
            region = smallest_region(*cluster_centres[cluster], regions)
            by_region[region][0] += 1
            for name in found.values():
                _, master = layout.master(name)
                by_region[region][1] += 1
                by_region[region][2] += master.size[0] * master.size[1]
        findings.add("")
        findings.add(f"Clusters by unit region (the smallest region box that holds the cluster's centre, "
                     f"from {arguments.regions})")
        findings.add(f"  {'region':<16} {'clusters':>8} {'cells':>6} {'area um2':>10}")
        for region in sorted(by_region):
            count, cells, area = by_region[region]
            findings.add(f"  {region:<16} {count:>8} {cells:>6} {area:>10.1f}")
        findings.add(f"  {'all':<16} {len(clusters):>8} {spare_cells:>6} {spare_area:>10.1f}")
        findings.add(f"  {spare_area:.1f} um2 is {100.0 * spare_area / other_area:.2f}% of the {other_area:.1f} um2 of "
                     f"the other standard cells (fill, decap, tap and antenna cells left out)")

        # Block the macros with their halos
        obstacles = []
        for name in macros:
            component = components[name]
            low_x, low_y, high_x, high_y = (value / units for value in layout.box(name))
            if component.halo is not None:
                left, bottom, right, top = (value / units for value in component.halo)
            else:
                left = bottom = right = top = arguments.halo
            obstacles.append((low_x - left, low_y - bottom, high_x + right, high_y + top))
        grid = Grid(core, obstacles, arguments.pitch)
        say(f"grid of {grid.columns} x {grid.lines} points at {arguments.pitch} um over the core "
            f"({core[0]:.2f} {core[1]:.2f}) to ({core[2]:.2f} {core[3]:.2f}), {len(obstacles)} macros blocked")

        # Spread from every cell of every cluster over the free area
        sources = []
        for cluster, found in clusters.items():
            for name in found.values():
                low_x, low_y, high_x, high_y = (value / units for value in layout.box(name))
                if any(low_x < box[2] and box[0] < high_x and low_y < box[3] and box[1] < high_y for box in obstacles):
                    findings.fail(f"{plain(name)} overlaps a macro or its halo")
                index = grid.index((low_x + high_x) / 2, (low_y + high_y) / 2)
                if index is None:
                    findings.fail(f"{plain(name)} has no free grid point next to it")
                    continue
                sources.append((index, cluster))
        steps, nearest = grid.spread(sources)

        # Find the cell farthest from its nearest cluster
        worst = None
        over = 0
        unreachable = 0
        served = Counter()
        for name in measured:
            x, y = (value / units for value in layout.centre(name))
            index = grid.index(x, y)
            if index is None or steps[index] < 0:
                unreachable += 1
                if unreachable <= 5:
                    findings.fail(f"{plain(name)} at ({x:.1f} {y:.1f}) reaches no cluster over the free core area")
                continue
            distance = steps[index] * arguments.pitch
            served[nearest[index]] += 1
            if distance > arguments.limit:
                over += 1
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, nearest[index])
        if unreachable > 5:
            findings.fail(f"{unreachable} cells in all reach no cluster")
        findings.add("")
        findings.add(f"Distance to the nearest cluster, Manhattan over the core with the macros and their halos "
                     f"as obstacles: breadth first on a {arguments.pitch:g} um grid from every cluster cell, "
                     f"within {2 * arguments.pitch:g} um of the exact figure, since each end moves to its grid "
                     f"point, and up to {arguments.pitch:g} um more for an end next to a halo and for each macro "
                     f"corner that the path turns")
        if worst is not None:
            distance, name, x, y, cluster = worst
            findings.add(f"  cells measured {len(measured)}, over {arguments.limit:g} um {over}")
            findings.add(f"  largest {distance:.1f} um: {plain(name)} at ({x:.1f} {y:.1f}) to cluster {cluster} at "
                         f"({cluster_centres[cluster][0]:.1f} {cluster_centres[cluster][1]:.1f})")
            findings.add(f"  cells served by a cluster: at most {max(served.values())}, at least "
                         f"{min(served.get(cluster, 0) for cluster in clusters)}")
            if distance > arguments.limit:
                findings.fail(f"{over} cells lie over {arguments.limit:g} um from their nearest cluster, the farthest "
                        f"{plain(name)} at {distance:.1f} um from cluster {cluster}")
        if dropped:
            rule = " or ".join(text for text in (arguments.drop and f"id matching '{arguments.drop}'",
                                                 arguments.drop_region and f"in {arguments.drop_region}") if text)
            findings.add(f"  dropped before measuring: {len(dropped)} clusters ({rule}): {', '.join(sorted(dropped))}")

    except (CheckError, AreaError, OSError, ValueError, IndexError, re.error) as error:
        findings.fail(f"cannot check: {error}")

    sys.exit(findings.finish("SPARE CELLS", arguments.report))


if __name__ == "__main__":
    main()
