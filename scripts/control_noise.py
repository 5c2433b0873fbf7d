#!/usr/bin/env python3
"""Crosstalk noise on the reset and scan enable trees"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict, deque

TREE_NET = re.compile(r"^(.*)_tree_(root|feed|(\d+)_\d+)_net$")
SCAN_ENABLE = "scan_en"

# Allowed glitch as a fraction of the supply. These come from DC sweeps of the
# input stages of sg13g2_sdfrbpq_1 at the three corners, because the kit's
# Liberty has no noise data: a reset pin held high must stay above the upper
# unity-gain point of its NAND stage, and the scan enable pin must stay below
# the lower or above the upper unity-gain point of its inverter.
RESET_MARGIN = 0.45
SCAN_MARGIN = 0.42


def fail(message):
    sys.exit(f"control noise: {message}")


def progress(message):
    print(f"control noise: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# Liberty

def liberty_groups(text, kind):
    """Yield (name, body) of each group of one kind, at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                fail(f"unbalanced braces in the {kind} group {match.group(1)}")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def liberty_number(text, attribute, path):
    match = re.search(rf"\b{attribute}\s*:\s*([-0-9.eE+]+)\s*;", text)
    if not match:
        fail(f"no {attribute} in {path}")
    return float(match.group(1))


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


class Liberty:
    def __init__(self, path):
        progress(f"reading {path}")
        with open(path) as source:
            self.text = source.read()
        self.path = path
        header = self.text[:self.text.find("cell (")]
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", header) \
                or not re.search(r'time_unit\s*:\s*"1ns"', header):
            fail(f"{path} is not in ns and pF")
        self.supply = liberty_number(header, "nom_voltage", path)
        if liberty_number(header, "slew_derate_from_library", path) != 1.0:
            fail(f"{path} derates its slews")
        lower = liberty_number(header, "slew_lower_threshold_pct_fall", path)
        upper = liberty_number(header, "slew_upper_threshold_pct_fall", path)
        self.slew_span = (upper - lower) / 100.0
        self.templates = {}
        for name, body in liberty_groups(header, "lu_table_template"):
            self.templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        self.resistances = {}

    def holding_resistance(self, cell):
        """Slope of the delay against load (ohm) for the output pulled up and down."""
        if cell in self.resistances:
            return self.resistances[cell]
        found = [body for name, body in liberty_groups(self.text, "cell") if name == cell]
        if len(found) != 1:
            fail(f"cell {cell} found {len(found)} times in {self.path}")
        slopes = {}
        for _, pin in liberty_groups(found[0], "pin"):
            if not re.search(r"direction\s*:\s*\"?output", pin):
                continue
            for _, timing in liberty_groups(pin, "timing"):
                for table in ("cell_rise", "cell_fall"):
                    for template, body in liberty_groups(timing, table):
                        if table not in slopes:
                            slopes[table] = self.load_slope(cell, template, body)
        if set(slopes) != {"cell_rise", "cell_fall"}:
            fail(f"no cell_rise and cell_fall tables for {cell} in {self.path}")
        self.resistances[cell] = (slopes["cell_rise"], slopes["cell_fall"])
        return self.resistances[cell]

    def load_slope(self, cell, template, body):
        variables = self.templates.get(template)
        if variables is None or len(variables) != 2:
            fail(f"template {template} of {cell} is not a two-index table")
        first = re.search(r"index_1\s*\(([^)]*)\)", body)
        second = re.search(r"index_2\s*\(([^)]*)\)", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (first and second and values):
            fail(f"unparsed table {template} of {cell}")
        first, second, values = numbers(first.group(1)), numbers(second.group(1)), numbers(values.group(1))
        if len(values) != len(first) * len(second):
            fail(f"table of {cell} has {len(values)} values for {len(first)} by {len(second)} indices")
        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]

        # Fit along the load axis at the fastest input edge, where the input
        # stage adds least to the delay
        if variables[1] == "total_output_net_capacitance":
            loads, delays = second, rows[0]
        elif variables[0] == "total_output_net_capacitance":
            loads, delays = first, [row[0] for row in rows]
        else:
            fail(f"template {template} of {cell} has no load axis")
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(delays) / len(delays)
        slope = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays)) \
            / sum((load - mean_load) ** 2 for load in loads)
        return slope * 1000.0


# SPEF

SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
          "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Spef:
    def __init__(self, path):
        self.names = {}
        self.pin_net = {}
        self.pin_cell = {}
        self.nets = set()
        self.couplings = {}
        self.ground = defaultdict(lambda: defaultdict(float))
        self.resistors = defaultdict(list)
        self.connections = defaultdict(list)
        self.victims = set()
        capacitance_unit = resistance_unit = None
        net = section = None
        header = None
        progress(f"reading {path}")
        with open(path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields or line.startswith("//"):
                    continue
                head = fields[0]
                if head == "*D_NET":
                    if len(fields) != 3:
                        fail(f"{path}:{number}: unparsed net line: {line.strip()}")
                    net = fields[1]
                    self.nets.add(net)
                    section = None
                    continue
                if head in ("*CONN", "*CAP", "*RES"):
                    section = head
                    continue
                if head == "*END":
                    net = section = None
                    continue
                if net is None:
                    if head.startswith("*") and not head[1:].isdigit():
                        header = head
                    if head == "*C_UNIT" or head == "*R_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in SCALES:
                            fail(f"{path}:{number}: unparsed unit: {line.strip()}")
                        scale = float(fields[1]) * SCALES[fields[2].upper()]
                        if head == "*C_UNIT":
                            capacitance_unit = scale
                        else:
                            resistance_unit = scale
                    elif header == "*NAME_MAP" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                        self.names[head] = unescape(fields[1])
                        if fields[1].endswith("_net") and TREE_NET.match(unescape(fields[1])):
                            self.victims.add(head)
                    continue
                if section == "*CONN":
                    if head not in ("*I", "*P") or len(fields) < 3:
                        fail(f"{path}:{number}: unparsed connection: {line.strip()}")
                    self.pin_net[fields[1]] = net
                    if "*D" in fields:
                        self.pin_cell[fields[1]] = fields[fields.index("*D") + 1]
                    self.connections[net].append((head, fields[1], fields[2]))
                elif section == "*CAP":
                    if len(fields) == 3:
                        self.ground[net][fields[1]] += float(fields[2])
                    elif len(fields) == 4:
                        key = (fields[1], fields[2]) if fields[1] < fields[2] else (fields[2], fields[1])
                        value = float(fields[3])
                        if value > self.couplings.get(key, -1.0):
                            self.couplings[key] = value
                    else:
                        fail(f"{path}:{number}: unparsed capacitance: {line.strip()}")
                elif section == "*RES":
                    if len(fields) != 4:
                        fail(f"{path}:{number}: unparsed resistance: {line.strip()}")
                    self.resistors[net].append((fields[1], fields[2], float(fields[3])))
                else:
                    fail(f"{path}:{number}: line outside a section: {line.strip()}")
                if number % 2000000 == 0:
                    progress(f"{number} lines")
        if capacitance_unit is None or resistance_unit is None:
            fail(f"no *C_UNIT or *R_UNIT in {path}")
        if not self.nets or not self.names:
            fail(f"no name map or no nets in {path}")
        if net is not None:
            fail(f"{path} ends inside net {self.names.get(net, net)}")
        self.capacitance_unit = capacitance_unit
        self.resistance_unit = resistance_unit
        progress(f"{len(self.nets)} nets, {len(self.couplings)} coupling capacitances")

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        head = node.split(":")[0]
        if head in self.nets:
            return head
        fail(f"SPEF node {node} belongs to no net")

    def name(self, net):
        return self.names.get(net, unescape(net))


# DEF

def read_def_routes(path, wanted):
    """Routed length per layer, span of the cells (um) and nondefault rule of each wanted net."""
    progress(f"reading {path}")
    routes = {}
    places = {}
    units = None
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if not inside:
                placed = re.match(r"- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if placed:
                    places[unescape(placed.group(1))] = (int(placed.group(2)), int(placed.group(3)))
                port = re.match(r"- (\S+) \+ NET", stripped)
                if port:
                    name = "PIN:" + unescape(port.group(1))
                port = re.match(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if port and name:
                    places[name] = (int(port.group(1)), int(port.group(2)))
                    name = None
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                if name in wanted:
                    routes[name] = {"layers": defaultdict(float), "rule": "default", "cells": []}
            if name not in routes:
                continue
            route = routes[name]
            if "ROUTED" not in stripped and not stripped.startswith("NEW"):
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split(" + ")[0]):
                    route["cells"].append(unescape("PIN:" + pin if instance == "PIN" else instance))
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
            if rule:
                route["rule"] = rule.group(1)
            segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not segment:
                continue
            layer = segment.group(1)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2).split(" RECT")[0]):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                route["layers"][layer] += abs(x1 - x0) + abs(y1 - y0)
    if units is None or not inside:
        fail(f"no UNITS or NETS section in {path}")
    for name, route in routes.items():
        for layer in route["layers"]:
            route["layers"][layer] /= units
        spots = [places[cell] for cell in route["cells"] if cell in places]
        if len(spots) < 2:
            fail(f"net {name} has fewer than two placed cells in {path}")
        route["span"] = (max(x for x, _ in spots) - min(x for x, _ in spots)
                         + max(y for _, y in spots) - min(y for _, y in spots)) / units
    return routes


# Slews

def read_slews(path):
    progress(f"reading {path}")
    slews = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "min_rise", "min_fall", "max_rise", "max_fall"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                rise, fall = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed slew: {line.strip()}")
            slews[unescape(fields[0])] = (rise, fall, fields[1])
    if not slews:
        fail(f"no slews in {path}")
    return slews


# Noise bound

def tree_of(name):
    match = TREE_NET.match(name)
    if not match:
        return None
    kind = "scan enable" if match.group(1) == SCAN_ENABLE else "reset"
    level = match.group(2) if match.group(2) in ("root", "feed") else match.group(3)
    return match.group(1), kind, level


def rc_tree(spef, net):
    """Driver node, sinks, and each node's parent and resistance to it."""
    driver = None
    sinks = []
    for tag, node, direction in spef.connections[net]:
        if (tag == "*I" and direction == "O") or (tag == "*P" and direction == "I"):
            if driver is not None:
                fail(f"net {spef.name(net)} has two drivers")
            driver = node
        else:
            sinks.append(node)
    if driver is None or not sinks:
        fail(f"net {spef.name(net)} has no driver or no sink")
    adjacent = defaultdict(list)
    for first, second, value in spef.resistors[net]:
        adjacent[first].append((second, value * spef.resistance_unit))
        adjacent[second].append((first, value * spef.resistance_unit))

    # Walk from the driver. A resistor that closes a loop is dropped, which
    # can only raise the resistance to a node.
    parent = {driver: (None, 0.0)}
    order = [driver]
    queue = deque([driver])
    closing = 0
    while queue:
        node = queue.popleft()
        for other, value in adjacent[node]:
            if other in parent:
                closing += 1
                continue
            parent[other] = (node, value)
            order.append(other)
            queue.append(other)
    loops = (closing - (len(order) - 1)) // 2
    for node in sinks + list(spef.ground[net]):
        if node not in parent:
            if spef.resistors[net]:
                fail(f"node {node} of {spef.name(net)} is not connected to its driver")
            parent[node] = (driver, 0.0)
            order.append(node)
    return driver, sinks, parent, order, loops


def net_noise(spef, net, coupling, r_hold, supply, ramps):
    """Devgan's bound at each sink, and the share of each aggressor at the worst."""
    driver, sinks, parent, order, loops = rc_tree(spef, net)
    current = defaultdict(float)
    capacitance = defaultdict(float)
    for node, value in spef.ground[net].items():
        capacitance[node] += value * spef.capacitance_unit
    injections = []
    for node, aggressor, farads in coupling:
        if node not in parent:
            fail(f"coupling node {node} of {spef.name(net)} is not connected to its driver")
        capacitance[node] += farads
        ramp = ramps[aggressor]
        if ramp is None:
            continue
        amps = farads * supply / ramp
        current[node] += amps
        injections.append((node, aggressor, farads, amps))

    # Sum the current and capacitance below each node, then walk down
    below = defaultdict(float)
    loaded = defaultdict(float)
    for node in reversed(order):
        below[node] += current[node]
        loaded[node] += capacitance[node]
        upstream = parent[node][0]
        if upstream is not None:
            below[upstream] += below[node]
            loaded[upstream] += loaded[node]
    voltage = {driver: r_hold * below[driver]}
    resistance = {driver: r_hold}
    elmore = {driver: r_hold * loaded[driver]}
    for node in order[1:]:
        upstream, value = parent[node]
        voltage[node] = voltage[upstream] + value * below[node]
        resistance[node] = resistance[upstream] + value
        elmore[node] = elmore[upstream] + value * loaded[node]
    worst = max(sinks, key=lambda sink: voltage[sink])

    # Split the worst sink's bound by aggressor, through the resistance that
    # each coupling node shares with the path to the worst sink
    on_path = set()
    node = worst
    while node is not None:
        on_path.add(node)
        node = parent[node][0]
    shares = defaultdict(lambda: [0.0, 0.0])
    for node, aggressor, farads, amps in injections:
        meeting = node
        while meeting not in on_path:
            meeting = parent[meeting][0]
        shares[aggressor][0] += amps * resistance[meeting]
        shares[aggressor][1] += farads

    # Estimate the peak with a single pole, which the ramp of each aggressor
    # cuts short where the victim is slower than the edge. It is no bound.
    estimate = sum(volts * (1.0 - math.exp(-ramps[aggressor] / elmore[worst]))
                   for aggressor, (volts, _) in shares.items())
    return {
        "worst_sink": worst,
        "volts": min(voltage[worst], supply),
        "driver_volts": min(r_hold * below[driver], supply),
        "estimate_volts": min(estimate, supply),
        "wire_ohms": resistance[worst] - r_hold,
        "elmore": elmore[worst],
        "sinks": len(sinks),
        "loops": loops,
        "aggressors": sorted(shares.items(), key=lambda item: -item[1][0]),
    }


def parse_assignments(values, what):
    result = []
    for value in values or []:
        if "=" not in value:
            fail(f"{what} {value} is not PATTERN=VALUE")
        result.append(tuple(value.split("=", 1)))
    return result


def node_label(spef, node):
    head, _, pin = node.partition(":")
    return f"{spef.name(head)}:{pin}" if pin else spef.name(head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--slews", required=True, help="driver slews of the corner (aggressor_slews.tcl)")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--def", dest="layout", help="routed DEF, for the layers and lengths")
    parser.add_argument("--port-driver", default="sg13g2_buf_4", help="cell that drives an input port")
    parser.add_argument("--resize", action="append", help="NET_PATTERN=CELL, a trial driver")
    parser.add_argument("--scale-coupling", action="append", help="NET_PATTERN=FACTOR, a trial spacing")
    parser.add_argument("--scale-route", action="append", help="NET_PATTERN=FACTOR, a trial route length")
    parser.add_argument("--table", required=True, help="TSV of every net")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    resizes = parse_assignments(args.resize, "--resize")
    scales = [(pattern, float(factor)) for pattern, factor in parse_assignments(args.scale_coupling, "--scale-coupling")]
    lengths = [(pattern, float(factor)) for pattern, factor in parse_assignments(args.scale_route, "--scale-route")]

    liberty = Liberty(args.liberty)
    supply = liberty.supply
    slews = read_slews(args.slews)
    spef = Spef(args.spef)
    if not spef.victims:
        fail(f"no reset or scan enable tree net in {args.spef}")

    # Add the net from each tree's source to its root buffer
    instances = {name: index for index, name in spef.names.items()}
    victims = {net: tree_of(spef.name(net)) for net in spef.victims}
    for net, (prefix, kind, level) in list(victims.items()):
        if level != "root":
            continue
        buffer = instances.get(f"{prefix}_tree_feed_buffer", instances.get(f"{prefix}_tree_root_buffer"))
        source = spef.pin_net.get(f"{buffer}:A") if buffer else None
        if source is None:
            fail(f"no net into the feed or root buffer of {prefix}")
        victims[source] = (prefix, kind, "source")
    progress(f"{len(victims)} tree nets, corner {args.corner}, supply {supply} V")

    # Gather each victim's couplings by node. A net of the victim's own tree
    # is quiet while the victim is, so it is left out.
    coupling = defaultdict(list)
    own_tree = defaultdict(float)
    for (first, second), value in spef.couplings.items():
        first_net, second_net = spef.node_net(first), spef.node_net(second)
        if first_net == second_net:
            continue
        farads = value * spef.capacitance_unit
        for node, net, other in ((first, first_net, second_net), (second, second_net, first_net)):
            if net not in victims:
                continue
            if other in victims and victims[other][0] == victims[net][0]:
                own_tree[net] += farads
                coupling[net].append((node, None, farads))
            else:
                coupling[net].append((node, other, farads))
    # Scale the coupling of a trial spacing
    for net in victims:
        for pattern, factor in scales:
            if fnmatch.fnmatchcase(spef.name(net), pattern):
                coupling[net] = [(node, other, farads * factor) for node, other, farads in coupling[net]]

    # Shorten a route by scaling its wire resistance and every capacitance
    for net in victims:
        for pattern, factor in lengths:
            if fnmatch.fnmatchcase(spef.name(net), pattern):
                coupling[net] = [(node, other, farads * factor) for node, other, farads in coupling[net]]
                own_tree[net] *= factor
                spef.resistors[net] = [(first, second, value * factor) for first, second, value in spef.resistors[net]]
                for node in spef.ground[net]:
                    spef.ground[net][node] *= factor

    # Take each aggressor's full ramp from its fastest edge. A reset net is
    # held high, so only falling neighbours pull it; a scan enable net can be
    # held either way.
    ramps = {None: None}
    missing = set()
    for net in victims:
        kind = victims[net][1]
        for _, other, farads in coupling[net]:
            if other is None:
                continue
            name = spef.name(other)
            if name not in slews:
                if farads > 0.0:
                    missing.add(name)
                ramps[(other, kind)] = None
                continue
            rise, fall, _ = slews[name]
            slew = fall if kind == "reset" else min(rise, fall)
            ramps[(other, kind)] = slew * 1e-9 / liberty.slew_span if slew > 0.0 else None
    if missing:
        fail(f"{len(missing)} aggressors have no slew, such as {', '.join(sorted(missing)[:5])}")

    routes = read_def_routes(args.layout, {spef.name(net) for net in victims}) if args.layout else {}

    # Bound every tree net
    rows = []
    for count, net in enumerate(sorted(victims, key=spef.name), 1):
        name = spef.name(net)
        _, kind, level = victims[net]
        driver = next(node for tag, node, direction in spef.connections[net]
                      if (tag == "*I" and direction == "O") or (tag == "*P" and direction == "I"))
        cell = spef.pin_cell.get(driver, args.port_driver)
        for pattern, replacement in resizes:
            if fnmatch.fnmatchcase(name, pattern):
                cell = replacement
        pull_up, pull_down = liberty.holding_resistance(cell)
        r_hold = pull_up if kind == "reset" else max(pull_up, pull_down)
        margin = (RESET_MARGIN if kind == "reset" else SCAN_MARGIN) * supply
        keyed = [(node, None if other is None else (other, kind), farads) for node, other, farads in coupling[net]]
        result = net_noise(spef, net, keyed, r_hold, supply, ramps)
        coupled = sum(farads for _, _, farads in coupling[net])
        total = sum(spef.ground[net].values()) * spef.capacitance_unit + coupled
        route = routes.get(name)
        row = {
            "corner": args.corner, "tree": kind, "level": level, "net": name, "driver_cell": cell,
            "r_hold_ohm": f"{r_hold:.0f}", "sinks": result["sinks"],
            "total_fF": f"{total * 1e15:.2f}", "coupling_fF": f"{coupled * 1e15:.2f}",
            "own_tree_fF": f"{own_tree[net] * 1e15:.2f}", "share": f"{coupled / total:.3f}",
            "wire_ohm": f"{result['wire_ohms']:.0f}", "elmore_ps": f"{result['elmore'] * 1e12:.0f}",
            "noise_V": f"{result['volts']:.3f}", "noise_vdd": f"{result['volts'] / supply:.3f}",
            "driver_part_V": f"{result['driver_volts']:.3f}",
            "estimate_V": f"{result['estimate_volts']:.3f}",
            "margin_V": f"{margin:.3f}", "over": "yes" if result["volts"] > margin else "no",
            "worst_sink": node_label(spef, result["worst_sink"]),
            "length_um": f"{sum(route['layers'].values()):.0f}" if route else "-",
            "span_um": f"{route['span']:.0f}" if route else "-",
            "detour": f"{sum(route['layers'].values()) / route['span']:.1f}" if route and route["span"] > 0 else "-",
            "layers": ",".join(f"{layer}:{length:.0f}" for layer, length in sorted(route["layers"].items()))
            if route else "-",
            "rule": route["rule"] if route else "-",
            "loops": result["loops"],
        }
        for rank in range(3):
            if rank < len(result["aggressors"]):
                (other, _), (volts, farads) = result["aggressors"][rank]
                slew = ramps[(other, kind)] * liberty.slew_span * 1e12
                row[f"aggressor_{rank + 1}"] = f"{spef.name(other)} {farads * 1e15:.2f}fF {slew:.0f}ps {volts:.3f}V"
            else:
                row[f"aggressor_{rank + 1}"] = "-"
        row["_volts"] = result["volts"]
        rows.append(row)
        if count % 500 == 0:
            progress(f"{count} of {len(victims)} nets")
    rows.sort(key=lambda row: -row["_volts"])

    # Write the table and the summary
    columns = [column for column in rows[0] if not column.startswith("_")]
    with open(args.table, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in columns) + "\n")
    lines = [f"corner {args.corner}, supply {supply:.2f} V, {args.spef}",
             f"margin: reset {RESET_MARGIN * supply:.3f} V, scan enable {SCAN_MARGIN * supply:.3f} V"]
    if resizes or scales or lengths:
        lines.append("trial: " + " ".join((args.resize or []) + (args.scale_coupling or []) + (args.scale_route or [])))
    lines.append(f"{'tree':12s} {'level':6s} {'nets':>5s} {'mean_V':>7s} {'max_V':>6s} {'max/vdd':>7s} {'over':>5s}")
    groups = defaultdict(list)
    for row in rows:
        groups[(row["tree"], row["level"])].append(row)
    for (kind, level), members in sorted(groups.items()):
        worst = max(row["_volts"] for row in members)
        mean = sum(row["_volts"] for row in members) / len(members)
        over = sum(row["over"] == "yes" for row in members)
        lines.append(f"{kind:12s} {level:6s} {len(members):5d} {mean:7.3f} {worst:6.3f} {worst / supply:7.3f} {over:5d}")
    over = [row["net"] for row in rows if row["over"] == "yes"]
    lines.append(f"nets over the margin: {len(over)} {' '.join(over)}")
    lines.append(f"worst {args.top} nets")
    lines.append(f"{'net':28s} {'cell':13s} {'R_hold':>6s} {'R_wire':>6s} {'Cc_fF':>6s} {'V':>6s} {'V/vdd':>6s} "
                 f"{'est_V':>6s} {'um':>5s} {'span':>5s} {'detour':>6s}  layers  aggressors")
    for row in rows[:args.top]:
        lines.append(f"{row['net']:28s} {row['driver_cell']:13s} {row['r_hold_ohm']:>6s} {row['wire_ohm']:>6s} "
                     f"{row['coupling_fF']:>6s} {row['noise_V']:>6s} {row['noise_vdd']:>6s} {row['estimate_V']:>6s} "
                     f"{row['length_um']:>5s} {row['span_um']:>5s} {row['detour']:>6s}  {row['layers']}  "
                     f"{row['aggressor_1']}; {row['aggressor_2']}; {row['aggressor_3']}")
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"wrote {args.table} and {args.summary}")


if __name__ == "__main__":
    main()
