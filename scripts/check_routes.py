#!/usr/bin/env python3
"""Strip input route and clock span check"""

import argparse
import sys
import time
import traceback

VIEWS = ("u", "v", "w")
ENERGY_BITS = 52
CLOCK_PORTS = ("clk_trig", "clk_cfg")
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
CLOCK_SINK_PINS = ("CLK", "A_CLK", "A_BIST_CLK")


class CheckError(Exception):
    pass


def say(text):
    print(f"check-routes: {text}", flush=True)


def strip_ports():
    ports = []
    for view in VIEWS:
        ports.append(f"strip_{view}_valid")
        ports.append(f"strip_{view}_start")
        ports.extend(f"strip_{view}_energy[{bit}]" for bit in range(ENERGY_BITS))
    return ports


class Findings:
    """A check's report lines and problems, ending on a line of '<verdict> PASS' or FAIL"""

    def __init__(self, title):
        self.lines = [title, ""]
        self.problems = []

    def add(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.problems.append(text)
        self.lines.append(f"FAIL {text}")

    def finish(self, verdict, report):
        self.lines += ["", f"{len(self.problems)} problems" if self.problems else "no problems",
                       f"{verdict} {'FAIL' if self.problems else 'PASS'}"]
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if report:
            with open(report, "w") as handle:
                handle.write(text)
        return 1 if self.problems else 0


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.directions = {}
        self.pin_boxes = {}


def read_lef(path, masters):
    """Class, size, pin directions and pin shape boxes of every MACRO in a LEF file."""
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")

    master = None
    pin = None
    in_port = False
    skip_until = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            # Skip blocks that may hold the word MACRO
            if skip_until:
                if words[0] == "END" and words[1:2] == [skip_until]:
                    skip_until = None
                continue
            if master is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skip_until = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO":
                    master = Master(words[1])
                continue

            if pin is not None:
                if words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                    in_port = False
                elif words[0] == "DIRECTION":
                    master.directions[pin] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END":
                    in_port = False
                elif in_port and words[0] in ("RECT", "POLYGON"):
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    numbers = [float(word) for word in values]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    old = master.pin_boxes.get(pin)
                    if old:
                        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                    master.pin_boxes[pin] = box
                continue

            if words[0] == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                master.origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1:2] == [master.name]:
                if master.size is None:
                    raise CheckError(f"{path}: macro {master.name} has no SIZE")
                masters[master.name] = master
                master = None
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if master is not None or pin is not None:
        raise CheckError(f"{path}: ends inside macro {master.name}")


# DEF

class Component:
    __slots__ = ("master", "x", "y", "orient", "status", "halo")

    def __init__(self, master, x, y, orient, status=None, halo=None):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.halo = halo


class Net:
    __slots__ = ("connections", "length", "routed")

    def __init__(self, connections):
        self.connections = connections
        self.length = 0
        self.routed = False


def wire_length(words, start):
    """Summed segment length of the routing in words[start:], in DEF units, and whether any wire was seen."""
    length = 0
    routed = False
    previous = None
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            previous = None
            routed = routed or word != "NOSHIELD"
            index += 1
        elif word == "RECT":
            # Patches lie at the previous point and add no length
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            previous = (int(words[index + 2]), int(words[index + 3]))
            index = close + 1
        elif word == "(":
            close = words.index(")", index)
            x_word, y_word = words[index + 1], words[index + 2]
            if previous is None:
                if x_word == "*" or y_word == "*":
                    raise ValueError("'*' at the start of a path")
                point = (int(x_word), int(y_word))
            else:
                point = (previous[0] if x_word == "*" else int(x_word), previous[1] if y_word == "*" else int(y_word))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
        else:
            index += 1
    return length, routed


def read_statements(file, end_marker):
    """Yield each statement of a DEF section as a list of words, up to the END line."""
    words = []
    for line in file:
        if line.startswith(end_marker):
            if words:
                raise CheckError(f"unfinished statement before {end_marker.strip()}")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise CheckError(f"no {end_marker.strip()} line")


def read_def(path):
    try:
        return read_def_sections(path)
    except (ValueError, IndexError) as error:
        raise CheckError(f"cannot read DEF {path}: {error}")


def read_def_sections(path):
    units = None
    components = {}
    pins = {}
    nets = {}
    sections = set()
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    with file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])

            # Place every component
            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for words in read_statements(file, "END COMPONENTS"):
                    if words[0] != "-":
                        raise CheckError(f"cannot read component statement '{' '.join(words[:8])}'")
                    name, master = words[1], words[2]
                    halo = None
                    if "HALO" in words:
                        at = words.index("HALO") + 1
                        if words[at] == "SOFT":
                            at += 1
                        halo = tuple(int(word) for word in words[at:at + 4])
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in words:
                            at = words.index(keyword)
                            components[name] = Component(master, int(words[at + 2]), int(words[at + 3]), words[at + 5],
                                                         keyword, halo)
                            break
                    else:
                        components[name] = Component(master, None, None, None)

            # Locate every port at its first shape
            elif line.startswith("PINS "):
                sections.add("PINS")
                for words in read_statements(file, "END PINS"):
                    name = words[1]
                    place = None
                    shape = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER") and place is None:
                            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        elif word == "LAYER" and shape is None:
                            at = words.index("(", index)
                            shape = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                    if place is None or shape is None:
                        pins[name] = None
                        continue
                    offset = orient_offset((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2, place[2])
                    pins[name] = (place[0] + offset[0], place[1] + offset[1])

            # Keep every net's connections and routed length
            elif line.startswith("NETS "):
                sections.add("NETS")
                for words in read_statements(file, "END NETS"):
                    if words[0] != "-":
                        raise CheckError(f"cannot read net statement '{' '.join(words[:8])}'")
                    name = words[1]
                    connections = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        close = words.index(")", index)
                        connections.append((words[index + 1], words[index + 2]))
                        index = close + 1
                    net = Net(connections)
                    try:
                        net.length, net.routed = wire_length(words, index)
                    except (ValueError, IndexError) as error:
                        raise CheckError(f"net {name}: cannot read its wiring ({error})")
                    nets[name] = net
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        raise CheckError(f"{path} has no {', '.join(sorted(missing))} section")
    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    return units, components, pins, nets


# Geometry

def orient_offset(x, y, orient):
    """An offset (x, y) from a port's placement point, turned by the DEF orientation."""
    turns = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    return turns[orient]


def place_in_box(x, y, width, height, orient):
    """A point of a master (from its lower left corner) in the placed instance, from the instance's lower left corner."""
    places = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in places:
        raise CheckError(f"unknown orientation {orient}")
    return places[orient]


class Layout:
    def __init__(self, units, components, pins, nets, masters):
        self.units = units
        self.components = components
        self.pins = pins
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        self.port_nets = {}
        for name, net in nets.items():
            for instance, pin in net.connections:
                if instance == "PIN":
                    self.port_nets.setdefault(pin, []).append(name)
                else:
                    self.net_of[(instance, pin)] = name

    def port_net(self, port):
        names = self.port_nets.get(port, [])
        if len(names) != 1:
            raise CheckError(f"port {port} connects to {len(names)} nets")
        return names[0]

    def master(self, instance):
        component = self.components.get(instance)
        if component is None:
            raise CheckError(f"instance {instance} is not in COMPONENTS")
        master = self.masters.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} of {instance} is in no LEF")
        return component, master

    def box(self, instance):
        """Placed box of an instance in DEF units."""
        component, master = self.master(instance)
        if component.x is None:
            raise CheckError(f"instance {instance} is not placed")
        width, height = (round(value * self.units) for value in master.size)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def centre(self, instance):
        low_x, low_y, high_x, high_y = self.box(instance)
        return ((low_x + high_x) / 2, (low_y + high_y) / 2)

    def pin_point(self, instance, pin):
        """Centre of an instance pin's LEF shapes, or of the instance where the pin has none."""
        if instance == "PIN":
            point = self.pins.get(pin)
            if point is None:
                raise CheckError(f"port {pin} is not in PINS or has no placed shape")
            return point
        component, master = self.master(instance)
        box = master.pin_boxes.get(pin)
        if box is None:
            return self.centre(instance)
        x = ((box[0] + box[2]) / 2 + master.origin[0]) * self.units
        y = ((box[1] + box[3]) / 2 + master.origin[1]) * self.units
        width, height = master.size[0] * self.units, master.size[1] * self.units
        x, y = place_in_box(x, y, width, height, component.orient)
        return (component.x + x, component.y + y)

    def output_net(self, instance):
        component, master = self.master(instance)
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise CheckError(f"{instance} ({component.master}) has {len(outputs)} output pins")
        return self.net_of.get((instance, outputs[0]))

    def is_input(self, instance, pin):
        component, master = self.master(instance)
        if pin not in master.directions:
            raise CheckError(f"pin {pin} of {instance} is not in the LEF of {component.master}")
        return master.directions[pin] == "INPUT"


# Strip inputs

def trace_strip(layout, port):
    """Routed length, farthest load distance and farthest load of a port's repeater tree, in DEF units."""
    if port not in layout.pins:
        raise CheckError(f"port {port} is not in PINS")
    origin = layout.pins[port]
    if origin is None:
        raise CheckError(f"port {port} has no placed shape")

    length = 0
    loads = []
    pending = [layout.port_net(port)]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        net = layout.nets[name]
        if not net.routed:
            raise CheckError(f"net {name} of port {port} has no routed wiring")
        length += net.length
        for instance, pin in net.connections:
            if instance == "PIN" or not layout.is_input(instance, pin):
                continue
            component, master = layout.master(instance)
            if master.kind == "CORE ANTENNACELL":
                continue
            if component.master.startswith(REPEATERS):
                following = layout.output_net(instance)
                if following is None:
                    raise CheckError(f"repeater {instance} on port {port} drives no net")
                pending.append(following)
            else:
                loads.append((instance, pin))
    if not loads:
        raise CheckError(f"port {port} reaches no load")

    farthest = None
    for instance, pin in loads:
        x, y = layout.centre(instance)
        distance = abs(x - origin[0]) + abs(y - origin[1])
        if farthest is None or distance > farthest[0]:
            farthest = (distance, f"{instance}/{pin}")
    return length, farthest[0], farthest[1], seen, len(loads)


def read_spef(path):
    """Total capacitance of each net in fF, by its name without escapes."""
    scale = {"PF": 1000.0, "FF": 1.0}
    unit = None
    names = {}
    totals = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                totals[name] = float(words[2])
    if unit is None or not totals:
        raise CheckError(f"{path} has no *C_UNIT or no *D_NET")
    return {name: value * unit for name, value in totals.items()}


def check_strips(layout, max_ratio, floor_um, report, capacitance=None):
    """Measure every strip input and write its line; return each port's figures or error, and the failing ports."""
    units = layout.units
    report.write(f"Strip inputs: routed length of the port net and its repeater nets against the\n"
                 f"Manhattan distance from the pin to the farthest load, with distances under\n"
                 f"{floor_um:g} um taken as {floor_um:g} um. Limit ratio {max_ratio:g}. The trace passes\n"
                 f"through {', '.join(name + '*' for name in REPEATERS)}, and antenna diodes are\n"
                 f"not loads.\n\n")
    report.write(f"{'port':24s} {'routed um':>9s} {'dist um':>9s} {'ratio':>6s}\n")
    measured = {}
    failures = []
    for port in strip_ports():
        try:
            length, distance, load, tree, load_count = trace_strip(layout, port)
        except CheckError as error:
            failures.append(port)
            measured[port] = error
            report.write(f"{port:24s} FAIL, {error}\n")
            continue
        length_um, distance_um = length / units, distance / units
        ratio = length_um / max(distance_um, floor_um)
        passed = ratio <= max_ratio
        if not passed:
            failures.append(port)
        measured[port] = (length_um, distance_um, ratio)
        load_ff = ""
        if capacitance is not None:
            missing = [name for name in tree if name.replace("\\", "") not in capacitance]
            if missing:
                raise CheckError(f"the parasitics have no net {missing[0]} of port {port}")
            load_ff = f", {sum(capacitance[name.replace(chr(92), '')] for name in tree):.1f} fF"
        report.write(f"{port:24s} {length_um:9.1f} {distance_um:9.1f} {ratio:6.2f} {'pass' if passed else 'FAIL'}"
                     f"  {len(tree)} nets{load_ff}, {load_count} loads, farthest {load}\n")
    report.write("\n")
    return measured, failures


# Clock nets

def clock_nets(layout, port):
    """Names of the nets of one clock tree, with the count of sinks and the other leaf pins."""
    found = []
    sinks = 0
    others = []
    pending = [layout.port_net(port)]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        found.append(name)
        for instance, pin in layout.nets[name].connections:
            if instance == "PIN" or not layout.is_input(instance, pin):
                continue
            component, master = layout.master(instance)
            if component.master.startswith(REPEATERS) or (component.master.startswith(CLOCK_GATES) and pin == "CLK"):
                following = layout.output_net(instance)
                if following is None:
                    raise CheckError(f"clock cell {instance} drives no net")
                pending.append(following)
            elif pin in CLOCK_SINK_PINS:
                sinks += 1
            elif master.kind != "CORE ANTENNACELL":
                others.append(f"{instance}/{pin}")
    return found, sinks, others


def side_point(point, box, own):
    """A pin on the macro itself moves to the nearest edge of the macro's box."""
    if not own:
        return point
    x, y = point
    low_x, low_y, high_x, high_y = box
    gaps = [(x - low_x, (low_x, y)), (high_x - x, (high_x, y)), (y - low_y, (x, low_y)), (high_y - y, (x, high_y))]
    if min(gaps)[0] < 0:
        return point
    return min(gaps)[1]


def spans(layout, name, macros):
    """Each macro that a net spans, with the two pins on opposite sides, and the half perimeter of the net's pins."""
    points = []
    for instance, pin in layout.nets[name].connections:
        points.append((f"{instance}/{pin}" if instance != "PIN" else f"port {pin}", instance, layout.pin_point(instance, pin)))
    found = []
    if not points:
        return found, 0
    xs = [point[0] for _, _, point in points]
    ys = [point[1] for _, _, point in points]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    for macro, box in macros:
        low_x, low_y, high_x, high_y = box
        above, below, left, right = [], [], [], []
        for label, instance, point in points:
            x, y = side_point(point, box, instance == macro)
            if low_x <= x <= high_x:
                if y >= high_y:
                    above.append((label, x, y))
                if y <= low_y:
                    below.append((label, x, y))
            if low_y <= y <= high_y:
                if x <= low_x:
                    left.append((label, x, y))
                if x >= high_x:
                    right.append((label, x, y))
        if above and below:
            found.append((macro, above[0], below[0]))
        if left and right:
            found.append((macro, left[0], right[0]))
    return found, half_perimeter


def check_clocks(layout, report):
    units = layout.units
    macros = []
    for instance, component in layout.components.items():
        master = layout.masters.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} of {instance} is in no LEF")
        if master.kind == "BLOCK":
            macros.append((instance, layout.box(instance)))
    if not macros:
        raise CheckError("no macro of LEF CLASS BLOCK is placed")
    say(f"{len(macros)} macros: {', '.join(sorted(name for name, _ in macros))}")

    examined = 0
    spanning = []
    report.write("Clock nets: a net spans a macro when it has pins above and below it within its\n"
                 "x range, or left and right of it within its y range.\n\n")
    for port in CLOCK_PORTS:
        names, sinks, others = clock_nets(layout, port)
        say(f"{port}: {len(names)} nets, {sinks} clock sinks, {len(others)} other leaf pins")
        report.write(f"{port}: {len(names)} nets, {sinks} clock sinks, {len(others)} other leaf pins\n")
        for pin in others:
            report.write(f"  other leaf pin {pin}\n")
        for name in names:
            if not layout.nets[name].routed:
                raise CheckError(f"clock net {name} has no routed wiring")
            found, half_perimeter = spans(layout, name, macros)
            for macro, first, second in found:
                spanning.append(name)
                line = (f"  {name} spans {macro}: {first[0]} at ({first[1] / units:.1f}, {first[2] / units:.1f}) and "
                        f"{second[0]} at ({second[1] / units:.1f}, {second[2] / units:.1f}), "
                        f"routed {layout.nets[name].length / units:.1f} um over a pin box half perimeter of "
                        f"{half_perimeter / units:.1f} um")
                report.write(line + "\n")
                print(line)
        examined += len(names)
    report.write(f"\n{examined} clock nets examined, {len(set(spanning))} spanning a macro ({len(spanning)} net and macro pairs)\n")
    return examined, spanning


def main():
    parser = argparse.ArgumentParser(description="Check strip input routes against their distance, and clock nets that span a macro.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard cell and macro LEF files")
    parser.add_argument("--max-ratio", type=float, default=2.0, help="largest routed length over distance")
    parser.add_argument("--min-distance", type=float, default=50.0,
                        help="distance in um below which the ratio is taken against this instead")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--spef", help="parasitics, for each strip input's total net capacitance in the report")
    args = parser.parse_args()

    try:
        with open(args.report, "w") as report:
            passed = run(args, report)
    except (CheckError, OSError) as error:
        say(f"FAIL, {error}")
        passed = False
    except Exception:
        # Give the verdict line after a crash too, so that a script reading the last line fails
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("ROUTES CHECK PASS" if passed else "ROUTES CHECK FAIL")
    return 0 if passed else 1


def run(args, report):
    start = time.monotonic()
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    say(f"{len(masters)} masters from {len(args.lef)} LEF files")

    say(f"reading {args.def_file}")
    units, components, pins, nets = read_def(args.def_file)
    layout = Layout(units, components, pins, nets, masters)
    say(f"{len(components)} components, {len(pins)} pins, {len(nets)} nets in {time.monotonic() - start:.0f} s")
    report.write(f"Routes of {args.def_file}\n\n")

    # Strip inputs
    capacitance = read_spef(args.spef) if args.spef else None
    measured, strip_failures = check_strips(layout, args.max_ratio, args.min_distance, report, capacitance)
    figures = {port: value for port, value in measured.items() if isinstance(value, tuple)}
    say(f"strip inputs: {len(strip_ports())} ports, {len(figures)} measured, {len(strip_failures)} failing")
    if figures:
        worst = max(figures, key=lambda port: figures[port][2])
        length_um, distance_um, ratio = figures[worst]
        say(f"worst ratio {ratio:.2f} at {worst} ({length_um:.1f} um routed, {distance_um:.1f} um distance)")
    for port in strip_failures:
        if port in figures:
            length_um, distance_um, ratio = figures[port]
            say(f"  FAIL {port}: {length_um:.1f} um routed, {distance_um:.1f} um distance, ratio {ratio:.2f}")
        else:
            say(f"  FAIL {port}: {measured[port]}")

    # Clock nets
    examined, spanning = check_clocks(layout, report)
    say(f"clock nets: {examined} examined, {len(set(spanning))} spanning a macro ({len(spanning)} net and macro pairs)")

    say(f"report in {args.report}, {time.monotonic() - start:.0f} s")
    return not strip_failures and not spanning and len(figures) == len(strip_ports())


if __name__ == "__main__":
    sys.exit(main())
