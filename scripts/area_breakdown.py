#!/usr/bin/env python3
"""Area by unit and kind"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLACEMENT_RULE = """\
Placement rule. A register, clock gate, macro or other instance with a
hierarchical name belongs to the unit in its name: the path up to and
including the first instance named u_*, with any generate scopes before it
(g_view[0].u_peak_finder, u_energy_split), or "top" where the path holds no
u_* instance. Every other instance (synthesized cells such as _070521_ and
the cells that the flow adds) takes the unit of its nearest fanout: the
registers, clock gates, macros and output ports (unit "top") reached through
its output nets, breadth first over cells of any kind. Among the endpoints
at the shortest distance, each input pin reached through an already placed
cell counts one vote for that cell's unit, the unit with the most votes wins,
and a tie goes to the unit that sorts first. A cell whose fanout reaches no
endpoint takes, by the same vote, the unit of its nearest source upstream
(register, clock gate, macro or input port). A cell left without a unit is
an error. Fill, decap and tap cells are placed in no unit."""

KIND_RULE = """\
Kind rule, first match: spare cells (spare_*, placed in no unit); fill,
decap, tap and antenna cells (physical, fill
counted apart and left out of the area); tie cells; flops named *_clone<n>
(clone), other flops (flop); integrated clock gates; macros; delay cells
(dly* masters); then by the flow's instance names: *_tree_* buffers of the
scan enable port (scan enable tree) or of a reset net (reset tree), clkbuf_*,
clkload_*, delaybuf_* and sram_clock_* (clock tree), rebuffer<n>, split<n>,
remap<n> (timing repair, the last for logic that repair rebuilt), hold<n> (hold repair), fanout<n>, load_slew<n>, max_cap<n>,
wire<n> (electrical repair), input<n>, output<n> and scan_in/out_buffer_<n>
(port buffer), mouth_<view>_<n> (mouth buffer). Repair buffers and inverters
driven from a clone's Q, directly or through other such buffers, count as
clone. Synthesized names (_<n>_) are logic, or synthesis buffer for a
buffer master. An instance that matches nothing is an error."""

KINDS = [
    "flop", "clone", "clock gate", "logic", "synthesis buffer", "delay cell",
    "clock tree", "reset tree", "scan enable tree", "timing repair",
    "hold repair", "electrical repair", "port buffer", "mouth buffer", "tie",
    "physical", "spare",
]

FLOW_NAMES = [
    (re.compile(r"^(clkbuf|clkload|delaybuf)_|^sram_clock_(buffer|delay)_\d+$"), "clock tree"),
    (re.compile(r"^(rebuffer|split|remap)\d+$"), "timing repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^(fanout|load_slew|max_cap|wire)\d+$"), "electrical repair"),
    (re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$"), "port buffer"),
    (re.compile(r"^mouth_[a-z]+_\d+$"), "mouth buffer"),
]
TREE_NAME = re.compile(r"^(.+)_tree_(\d+_\d+|root|feed|source)_buffer$")
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"spare_")
CLONE_NAME = re.compile(r"^(.*)_clone\d+$")
REPAIR_KINDS = ("timing repair", "electrical repair")


class AreaError(Exception):
    pass


def progress(message):
    print(f"area: {message}", file=sys.stderr, flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = None
        self.directions = {}
        self.sequential = False
        self.scan = False
        self.clock_gate = False
        self.filler = False
        self.macro = False


def read_liberty(path, cells, macro):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise AreaError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)

    # Walk the groups, keeping the cell and the pin or bus in hand
    stack = []
    cell = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if not stack:
                raise AreaError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            argument = " ".join(tokens[index + 2:close]).strip('"')
            if close + 1 < count and tokens[close + 1] == "{":
                stack.append((token, argument))
                if token == "cell":
                    if argument in cells and cells[argument].source != path:
                        raise AreaError(f"cell {argument} is in both {cells[argument].source} and {path}")
                    cell = Cell(argument, path)
                    cell.macro = macro
                    cells[argument] = cell
                elif cell is not None:
                    if token in ("ff", "ff_bank", "latch", "latch_bank"):
                        cell.sequential = True
                    elif token == "test_cell":
                        cell.scan = True
                index = close + 2
                continue
            index = close + 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if index + 2 < count and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            if cell is not None:
                depth = [group for group, _ in stack]
                inside_test = "test_cell" in depth
                if token == "area" and depth[-1] == "cell":
                    cell.area = float(value)
                elif token == "direction" and not inside_test and depth[-1] in ("pin", "bus", "bundle"):
                    cell.directions[stack[-1][1]] = value
                elif token == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif token == "is_filler_cell" and value == "true":
                    cell.filler = True
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        index += 1
    if stack:
        raise AreaError(f"{path}: unbalanced braces")


def read_lef_dimensions(path):
    """Width and height of each macro in um"""
    dimensions = {}
    macro = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AreaError(f"cannot read LEF {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro is not None:
            if len(words) < 4 or words[2] != "BY":
                raise AreaError(f"{path}: cannot parse the size of {macro}: {line.strip()}")
            dimensions[macro] = (float(words[1]), float(words[3]))
            macro = None
    return dimensions


def read_lef_sizes(path):
    return {macro: width * height for macro, (width, height) in read_lef_dimensions(path).items()}


def pin_direction(cell, pin):
    direction = cell.directions.get(pin)
    if direction is None:
        direction = cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None:
        raise AreaError(f"pin {pin} of {cell.name} is not in the Liberty files")
    return direction


# Netlist

class Design:
    def __init__(self):
        self.names = []
        self.masters = []
        self.index = {}
        self.nets = {}
        self.input_ports = set()
        self.output_ports = set()
        self.pins = []

    def add_instance(self, name, master):
        if name in self.index:
            raise AreaError(f"instance {name} is defined twice")
        self.index[name] = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.pins.append([])

    def connect(self, instance, pin, net):
        self.pins[self.index[instance]].append((pin, net))


VERILOG_TOKEN = re.compile(
    r"\\(\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;.:=#])")


def verilog_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise AreaError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for match in VERILOG_TOKEN.finditer(line):
            if line[position:match.start()].strip():
                raise AreaError(f"{path}:{number}: cannot parse '{line[position:match.start()].strip()}'")
            position = match.end()
            if match.group(1) is not None:
                tokens.append(("name", match.group(1), number))
            elif match.group(2) is not None:
                tokens.append(("constant", match.group(2), number))
            elif match.group(3) is not None:
                tokens.append(("name", match.group(3), number))
            elif match.group(4) is not None:
                tokens.append(("number", match.group(4), number))
            else:
                tokens.append(("symbol", match.group(5), number))
        if line[position:].strip():
            raise AreaError(f"{path}:{number}: cannot parse '{line[position:].strip()}'")
    return tokens


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0
        self.vectors = {}
        self.aliases = {}

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise AreaError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset]
        return ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_bits(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expand(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Return the nets of an expression, None for a constant bit
    def expression(self):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"expected ',' or '}}' in a concatenation, found '{separator}'")
        if token[0] == "constant":
            width = int(token[1].split("'")[0])
            return [None] * width
        if token[0] != "name":
            self.fail(f"cannot parse connection '{token[1]}'")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return self.expand(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return self.expand(name, *self.vectors[name])
        return [name]

    def declaration(self, design, kind):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bits = self.range_bits() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if name[0] != "name":
                self.fail(f"cannot parse declaration near '{name[1]}'")
            if bits is not None:
                self.vectors[name[1]] = bits
            ports = self.expand(name[1], *bits) if bits is not None else [name[1]]
            if kind == "input":
                design.input_ports.update(ports)
            elif kind == "output":
                design.output_ports.update(ports)
            elif kind == "inout":
                self.fail(f"inout port {name[1]} is not supported")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"expected ',' or ';' in a declaration, found '{separator}'")

    def instance(self, design):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {master} are not supported")
        name = self.take()
        if name[0] != "name":
            self.fail(f"cannot parse instance of {master}")
        design.add_instance(name[1], master)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            for offset, net in enumerate(nets):
                if net is not None:
                    bit = f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin
                    design.connect(name[1], bit, net)
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(f"expected ',' or ')' after pin {pin} of {name[1]}")
        self.take(")")
        self.take(";")

    def read(self):
        design = Design()
        modules = 0
        while self.peek()[0] != "end":
            word = self.peek()[1]
            if word == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module: the netlist must be flat")
                self.skip_statement()
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(design, word)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment between different widths")
                for target, source in zip(left, right):
                    if target is None:
                        self.fail("assignment to a constant")
                    self.aliases[target] = source
            elif self.peek()[0] == "name":
                self.instance(design)
            else:
                self.fail(f"cannot parse statement starting '{word}'")
        if modules == 0:
            raise AreaError(f"{self.path}: no module")

        # Merge assigned nets, and count a port that is assigned a constant as unconnected
        def resolve(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        for pins in design.pins:
            for position, (pin, net) in enumerate(pins):
                pins[position] = (pin, resolve(net))
        for port_set in (design.input_ports, design.output_ports):
            for port in list(port_set):
                target = resolve(port)
                if target is None:
                    port_set.discard(port)
                elif target != port:
                    port_set.discard(port)
                    port_set.add(target)
        return design


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    design = Design()
    section = None
    expected = {}
    statement = []
    net_name = None
    collecting = False
    counts = Counter()
    pin_direction_of = {}
    try:
        handle = open(path)
    except OSError as error:
        raise AreaError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) >= 2:
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement or collecting:
                    raise AreaError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) < 4 or statement[0] != "-":
                    raise AreaError(f"{path}:{number}: cannot parse component '{' '.join(statement)}'")
                design.add_instance(def_name(statement[1]), statement[2])
                counts[section] += 1
                statement = []

            elif section == "PINS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise AreaError(f"{path}:{number}: cannot parse pin '{' '.join(statement)}'")
                name = def_name(statement[1])
                if "DIRECTION" not in statement:
                    raise AreaError(f"{path}:{number}: pin {name} has no direction")
                pin_direction_of[name] = statement[statement.index("DIRECTION") + 1]
                counts[section] += 1
                statement = []

            elif section == "NETS":
                position = 0
                if net_name is None:
                    if words[0] != "-" or len(words) < 2:
                        raise AreaError(f"{path}:{number}: cannot parse net '{line.strip()}'")
                    net_name = def_name(words[1])
                    collecting = True
                    net_use = "SIGNAL"
                    connections = []
                    global_pin = False
                    position = 2
                while position < len(words):
                    word = words[position]
                    if word == ";":
                        # Leave out supply nets, which some stages list here for the cells they added
                        if net_use not in ("POWER", "GROUND"):
                            if global_pin:
                                raise AreaError(f"{path}:{number}: signal net {net_name} has a global connection")
                            for owner, pin in connections:
                                if owner is None:
                                    design.nets.setdefault(net_name, []).append(("port", pin))
                                else:
                                    design.connect(owner, pin, net_name)
                        net_name = None
                        collecting = False
                        counts[section] += 1
                        break
                    if not collecting and word == "USE" and position + 1 < len(words):
                        net_use = words[position + 1]
                    if collecting:
                        if word == "+":
                            collecting = False
                        elif word == "(":
                            if position + 3 >= len(words) or words[position + 3] != ")":
                                raise AreaError(f"{path}:{number}: cannot parse connection of net {net_name}")
                            owner, pin = words[position + 1], words[position + 2]
                            if owner == "PIN":
                                connections.append((None, def_name(pin)))
                            elif owner != "*":
                                instance = def_name(owner)
                                if instance not in design.index:
                                    raise AreaError(f"{path}:{number}: net {net_name} connects unknown instance {instance}")
                                connections.append((instance, def_name(pin)))
                            else:
                                global_pin = True
                            position += 4
                            continue
                        else:
                            raise AreaError(f"{path}:{number}: cannot parse '{word}' in net {net_name}")
                    position += 1

    for section, count in expected.items():
        if counts[section] != count:
            raise AreaError(f"{path}: {section} declares {count} entries but {counts[section]} were read")
    if "COMPONENTS" not in expected or "NETS" not in expected:
        raise AreaError(f"{path}: no COMPONENTS or NETS section")

    # Take the ports from the nets, with their directions from PINS
    for net, entries in design.nets.items():
        for _, port in entries:
            direction = pin_direction_of.get(port)
            if direction == "INPUT":
                design.input_ports.add(net)
            elif direction == "OUTPUT":
                design.output_ports.add(net)
            else:
                raise AreaError(f"{path}: port {port} has direction {direction}, which is not supported")
    return design


# Registers record

def read_registers(path):
    sources = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AreaError(f"cannot read register record {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise AreaError(f"{path}:{number}: cannot parse '{line}'")
        if fields[1] == "kept":
            sources[fields[2]] = fields[0]
    return sources


def read_scan_map(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise AreaError(f"cannot read {path}: {error}")
    match = re.search(r"array\s+set\s+scan_twin\s*\{([^}]*)\}", text)
    if not match:
        raise AreaError(f"{path} holds no 'array set scan_twin {{...}}'")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise AreaError(f"{path}: scan_twin does not hold pairs")
    return dict(zip(words[0::2], words[1::2]))


# Units and kinds

def unit_of_name(name):
    path = name.split("$")[0].split(".")
    scopes = []
    for part in path[:-1]:
        scopes.append(part)
        if part.startswith("u_"):
            return ".".join(scopes)
    return "top"


def module_of_unit(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def classify(design, cells, scan_enable):
    kinds = []
    for name, master in zip(design.names, design.masters):
        cell = cells[master]
        lowered = master.lower()
        kind = None
        if SPARE_NAME.match(name):
            kind = "spare"
        elif cell.filler or "fill" in lowered:
            kind = "fill"
        elif any(word in lowered for word in ("decap", "tap", "antenna")):
            kind = "physical"
        elif "tie" in lowered:
            kind = "tie"
        elif cell.clock_gate:
            kind = "clock gate"
        elif cell.sequential and not cell.macro:
            kind = "clone" if CLONE_NAME.match(name) else "flop"
        elif cell.macro:
            kind = "macro"
        elif "dly" in lowered:
            kind = "delay cell"
        else:
            tree = TREE_NAME.match(name)
            if tree:
                kind = "scan enable tree" if tree.group(1) == scan_enable else "reset tree"
            else:
                for pattern, flow_kind in FLOW_NAMES:
                    if pattern.search(name):
                        kind = flow_kind
                        break
        if kind is None and (SYNTHESIZED_NAME.match(name) or "." in name.split("$")[0]):
            kind = "synthesis buffer" if re.search(r"(^|_)buf_?\d", lowered) else "logic"
        if kind is None:
            raise AreaError(f"cannot tell the kind of instance {name} ({master})")
        kinds.append(kind)
    return kinds


def build_graph(design, cells):
    count = len(design.names)
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    for instance, pins in enumerate(design.pins):
        cell = cells[design.masters[instance]]
        for pin, net in pins:
            direction = pin_direction(cell, pin)
            if direction == "output":
                drivers[net].append(instance)
                outputs[instance].append(net)
            elif direction == "input":
                sinks[net].append(instance)
                inputs[instance].append(net)
            elif direction == "inout":
                drivers[net].append(instance)
                sinks[net].append(instance)
                outputs[instance].append(net)
                inputs[instance].append(net)
    return drivers, sinks, inputs, outputs


def pick(votes):
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def place_units(design, cells, kinds, drivers, sinks, inputs, outputs):
    count = len(design.names)
    units = [None] * count
    anchored = [False] * count
    for instance, name in enumerate(design.names):
        kind = kinds[instance]
        hierarchical = "." in name.split("$")[0]
        register = kind == "clone" and cells[design.masters[instance]].sequential
        if kind == "spare":
            units[instance] = "(spare)"
            anchored[instance] = True
        elif kind in ("flop", "clock gate", "macro") or register or (kind in ("logic", "tie") and hierarchical):
            units[instance] = unit_of_name(name)
            anchored[instance] = True

    # Walk the fanout back from the endpoints, one level at a time
    frontier = [instance for instance in range(count) if anchored[instance]]
    first = True
    while frontier or first:
        votes = defaultdict(Counter)
        for instance in frontier:
            for net in inputs[instance]:
                for driver in drivers.get(net, ()):
                    if units[driver] is None:
                        votes[driver][units[instance]] += 1
        if first:
            for net in design.output_ports:
                for driver in drivers.get(net, ()):
                    if units[driver] is None:
                        votes[driver]["top"] += 1
            first = False
        for instance, tally in votes.items():
            units[instance] = pick(tally)
        frontier = list(votes)
    by_fanout = sum(1 for instance in range(count) if units[instance] is not None and not anchored[instance])

    # Walk forward from the sources for what is left
    upstream = [None] * count
    frontier = [instance for instance in range(count) if anchored[instance]]
    first = True
    while frontier or first:
        votes = defaultdict(Counter)
        for instance in frontier:
            unit = units[instance] if anchored[instance] else upstream[instance]
            for net in outputs[instance]:
                for sink in sinks.get(net, ()):
                    if not anchored[sink] and upstream[sink] is None:
                        votes[sink][unit] += 1
        if first:
            for net in design.input_ports:
                for sink in sinks.get(net, ()):
                    if not anchored[sink] and upstream[sink] is None:
                        votes[sink]["top"] += 1
            first = False
        for instance, tally in votes.items():
            upstream[instance] = pick(tally)
        frontier = list(votes)
    by_source = 0
    for instance in range(count):
        if units[instance] is None and upstream[instance] is not None:
            units[instance] = upstream[instance]
            by_source += 1

    # Leave fill and other unconnected physical cells outside the units
    stranded = []
    for instance in range(count):
        if units[instance] is not None:
            continue
        if kinds[instance] in ("fill", "physical") and not design.pins[instance]:
            units[instance] = "(physical)"
        else:
            stranded.append(instance)
    if stranded:
        examples = ", ".join(f"{design.names[i]} ({design.masters[i]})" for i in stranded[:5])
        raise AreaError(f"cannot place {len(stranded)} instances in a unit, as none reaches a register, "
                        f"clock gate, macro or port: {examples}")
    return units, len(anchored) - anchored.count(False), by_fanout, by_source


def mark_clone_buffers(design, kinds, sinks, outputs):
    marked = 0
    frontier = [instance for instance, kind in enumerate(kinds) if kind == "clone"]
    while frontier:
        following = []
        for instance in frontier:
            for net in outputs[instance]:
                for sink in sinks.get(net, ()):
                    master = design.masters[sink]
                    repeater = re.search(r"(^|_)(buf|inv)_?\d", master) is not None
                    if kinds[sink] in REPAIR_KINDS and repeater:
                        kinds[sink] = "clone"
                        marked += 1
                        following.append(sink)
        frontier = following
    return marked


def register_group(source):
    match = re.match(r"^(.*?)((\[\d+\])+)$", source)
    if not match:
        return source, ()
    return match.group(1), tuple(int(bit) for bit in re.findall(r"\d+", match.group(2)))


# Report

def format_table(headers, rows, aligns):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(str(value))) for width, value in zip(widths, row)]
    lines = []
    for values in [headers] + [["-" * width for width in widths]] + rows:
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(values, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def area_text(value):
    return f"{value:,.1f}"


def share_text(value, total):
    return f"{100.0 * value / total:.1f}" if total else "-"


def main():
    parser = argparse.ArgumentParser(
        description="Break the standard-cell area of a flat netlist or DEF down by unit and kind.",
        epilog=PLACEMENT_RULE + "\n\n" + KIND_RULE,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF with its nets (.def)")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--lef", nargs="+", help="take cell areas from these LEF outlines instead of Liberty")
    parser.add_argument("--scan-swap", metavar="TCL",
                        help="count each plain flop at the area of its scan twin from 'array set scan_twin' in TCL")
    parser.add_argument("--registers", help="register record (source, fate, instance) for the register groups")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, which names its tree")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--csv", help="write the figures here")
    arguments = parser.parse_args()

    # Read the views
    cells = {}
    for path in arguments.liberty:
        progress(f"reading {path}")
        read_liberty(path, cells, False)
    for path in arguments.macro_liberty:
        progress(f"reading {path}")
        read_liberty(path, cells, True)
    if arguments.lef:
        sizes = {}
        for path in arguments.lef:
            sizes.update(read_lef_sizes(path))
        area_source = "LEF outlines"
    else:
        area_source = "Liberty"

    progress(f"reading {arguments.design}")
    if arguments.design.endswith(".def"):
        design = read_def(arguments.design)
    else:
        design = VerilogReader(arguments.design).read()
    progress(f"{len(design.names)} instances")

    # Check every master
    for master in sorted(set(design.masters)):
        if master not in cells:
            raise AreaError(f"master {master} has no area in the Liberty files given")
        if cells[master].area is None:
            raise AreaError(f"master {master} has no area in {cells[master].source}")
        if arguments.lef and master not in sizes and not cells[master].macro:
            raise AreaError(f"master {master} has no size in the LEF files given")

    # Swap plain flops for their scan twins
    masters = list(design.masters)
    swapped = 0
    if arguments.scan_swap:
        twins = read_scan_map(arguments.scan_swap)
        for instance, master in enumerate(masters):
            cell = cells[master]
            if not cell.sequential or cell.clock_gate or cell.macro or cell.scan:
                continue
            if master not in twins:
                raise AreaError(f"flop {design.names[instance]} ({master}) has no scan twin in {arguments.scan_swap}")
            twin = twins[master]
            if twin not in cells or cells[twin].area is None:
                raise AreaError(f"scan twin {twin} has no area in the Liberty files given")
            if arguments.lef and twin not in sizes:
                raise AreaError(f"scan twin {twin} has no size in the LEF files given")
            masters[instance] = twin
            swapped += 1
        progress(f"{swapped} flops counted as their scan twins")

    def area_of(master):
        if arguments.lef and not cells[master].macro:
            return sizes[master]
        return cells[master].area

    # Sort the instances into kinds and units
    kinds = classify(design, cells, arguments.scan_enable)
    drivers, sinks, inputs, outputs = build_graph(design, cells)
    clone_buffers = mark_clone_buffers(design, kinds, sinks, outputs)
    units, by_name, by_fanout, by_source = place_units(design, cells, kinds, drivers, sinks, inputs, outputs)
    progress(f"units: {by_name} by name, {by_fanout} by fanout, {by_source} by source")

    sources = read_registers(arguments.registers) if arguments.registers else None

    # Sum the figures
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0])
    by_module = defaultdict(lambda: [set(), 0, 0.0, 0])
    cross = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: {"flops": 0, "copies": 0, "area": 0.0, "bits": defaultdict(set), "unit": ""})
    macros = defaultdict(lambda: [0, 0.0])
    fill = [0, 0.0]
    scan_flops = plain_flops = 0
    for instance, name in enumerate(design.names):
        master = masters[instance]
        kind = kinds[instance]
        area = area_of(master)
        if kind == "macro":
            macros[master][0] += 1
            macros[master][1] += area
            continue
        if kind == "fill":
            fill[0] += 1
            fill[1] += area
            continue
        unit = units[instance]
        module = module_of_unit(unit)
        by_kind[kind][0] += 1
        by_kind[kind][1] += area
        by_unit[unit][0] += 1
        by_unit[unit][1] += area
        by_module[module][0].add(unit)
        by_module[module][1] += 1
        by_module[module][2] += area
        cross[(unit, kind)][0] += 1
        cross[(unit, kind)][1] += area
        by_master[master][0] += 1
        by_master[master][1] += area
        if kind in ("flop", "clone") and cells[master].sequential:
            if cells[master].scan:
                scan_flops += 1
            else:
                plain_flops += 1
            by_unit[unit][2] += 1
            by_module[module][3] += 1
            original = CLONE_NAME.match(name).group(1) if kind == "clone" else name
            if sources is not None:
                if original not in sources:
                    raise AreaError(f"flop {original} is not in the register record {arguments.registers}")
                source = sources[original]
            else:
                source = original.split("$")[0]
            group_name, bits = register_group(source)
            group = groups[group_name]
            group["unit"] = unit_of_name(original)
            group["copies" if kind == "clone" else "flops"] += 1
            group["area"] += area
            for position, bit in enumerate(bits):
                group["bits"][position].add(bit)

    cell_count = sum(value[0] for value in by_kind.values())
    cell_area = sum(value[1] for value in by_kind.values())
    buffer_count, buffer_area = by_kind.get("synthesis buffer", [0, 0.0])
    kinds_present = [kind for kind in KINDS if kind in by_kind]
    unit_order = sorted(by_unit, key=lambda unit: (unit == "(physical)", -by_unit[unit][1], unit))
    module_order = sorted(by_module, key=lambda module: (module == "(physical)", -by_module[module][2], module))

    # Write the report
    sections = []
    header = [
        f"Area breakdown of {arguments.design}",
        f"Cell areas from {area_source}"
        + (f", plain flops counted as their scan twins from {arguments.scan_swap}" if arguments.scan_swap else ""),
        "",
        PLACEMENT_RULE,
        "",
        KIND_RULE,
        "",
    ]
    rows = [["standard cells", f"{cell_count:,d}", area_text(cell_area)]]
    if buffer_count:
        rows.append(["less synthesis buffers", f"{cell_count - buffer_count:,d}", area_text(cell_area - buffer_area)])
    for master in sorted(macros):
        rows.append([f"macro {master}", f"{macros[master][0]:,d}", area_text(macros[master][1])])
    rows.append(["fill, left out", f"{fill[0]:,d}", area_text(fill[1])])
    header.append(format_table(["cells", "count", "area um2"], rows, "lrr"))
    header.append("")
    header.append(f"flops: {scan_flops:,d} scan, {plain_flops:,d} plain"
                  + (f", {swapped:,d} counted as scan twins" if arguments.scan_swap else ""))
    header.append(f"units: {by_name:,d} instances by name, {by_fanout:,d} by fanout, {by_source:,d} by source, "
                  f"and {clone_buffers:,d} repair buffers counted as clone")
    sections.append("\n".join(header))

    rows = [[kind, f"{by_kind[kind][0]:,d}", area_text(by_kind[kind][1]), share_text(by_kind[kind][1], cell_area)]
            for kind in kinds_present]
    sections.append("By kind\n\n" + format_table(["kind", "cells", "area um2", "%"], rows, "lrrr"))

    rows = [[unit, f"{by_unit[unit][0]:,d}", area_text(by_unit[unit][1]), share_text(by_unit[unit][1], cell_area),
             f"{by_unit[unit][2]:,d}"] for unit in unit_order]
    sections.append("By unit\n\n" + format_table(["unit", "cells", "area um2", "%", "flops"], rows, "lrrrr"))

    rows = [[module, str(len(by_module[module][0])), f"{by_module[module][1]:,d}", area_text(by_module[module][2]),
             share_text(by_module[module][2], cell_area), f"{by_module[module][3]:,d}"] for module in module_order]
    sections.append("By module\n\n" + format_table(["module", "instances", "cells", "area um2", "%", "flops"],
                                                   rows, "lrrrrr"))

    for title, order, key in (("unit", unit_order, lambda unit: [unit]),
                              ("module", module_order, lambda module: sorted(by_module[module][0]))):
        rows = []
        for entry in order:
            values = []
            for kind in kinds_present:
                value = sum(cross[(unit, kind)][1] for unit in key(entry) if (unit, kind) in cross)
                values.append(f"{value:,.0f}" if value else "")
            rows.append([entry] + values)
        sections.append(f"Area by {title} and kind (um2)\n\n"
                        + format_table([title] + kinds_present, rows, "l" + "r" * len(kinds_present)))

    group_order = sorted(groups, key=lambda group: (-groups[group]["flops"], group))
    rows = []
    for group in group_order[:arguments.groups]:
        entry = groups[group]
        shape = "x".join(str(len(entry["bits"][position])) for position in sorted(entry["bits"])) or "1"
        rows.append([group, entry["unit"], f"{entry['flops']:,d}", f"{entry['copies']:,d}", shape,
                     area_text(entry["area"])])
    sections.append(f"Register groups, {min(arguments.groups, len(groups))} largest of {len(groups)}\n\n"
                    + format_table(["register", "unit", "flops", "copies", "indices", "area um2"], rows, "llrrlr"))

    rows = [[master, f"{by_master[master][0]:,d}", area_text(by_master[master][1])]
            for master in sorted(by_master, key=lambda master: (-by_master[master][1], master))]
    sections.append("By master\n\n" + format_table(["master", "cells", "area um2"], rows, "lrr"))

    report = "\n\n".join(sections) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(report)
        progress(f"wrote {arguments.report}")

    # Write the figures
    if arguments.csv:
        Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "unit", "kind", "name", "cells", "area_um2", "flops", "copies", "indices"])
            writer.writerow(["total", "", "", "standard cells", cell_count, f"{cell_area:.4f}", scan_flops + plain_flops, "", ""])
            if buffer_count:
                writer.writerow(["total", "", "", "less synthesis buffers", cell_count - buffer_count,
                                 f"{cell_area - buffer_area:.4f}", "", "", ""])
            for master in sorted(macros):
                writer.writerow(["macro", "", "", master, macros[master][0], f"{macros[master][1]:.4f}", "", "", ""])
            writer.writerow(["total", "", "", "fill", fill[0], f"{fill[1]:.4f}", "", "", ""])
            for kind in kinds_present:
                writer.writerow(["kind", "", kind, "", by_kind[kind][0], f"{by_kind[kind][1]:.4f}", "", "", ""])
            for unit in unit_order:
                writer.writerow(["unit", unit, "", "", by_unit[unit][0], f"{by_unit[unit][1]:.4f}", by_unit[unit][2], "", ""])
            for module in module_order:
                writer.writerow(["module", module, "", len(by_module[module][0]), by_module[module][1],
                                 f"{by_module[module][2]:.4f}", by_module[module][3], "", ""])
            for (unit, kind) in sorted(cross):
                writer.writerow(["cross", unit, kind, "", cross[(unit, kind)][0], f"{cross[(unit, kind)][1]:.4f}", "", "", ""])
            for group in group_order:
                entry = groups[group]
                shape = "x".join(str(len(entry["bits"][position])) for position in sorted(entry["bits"])) or "1"
                writer.writerow(["group", entry["unit"], "", group, "", f"{entry['area']:.4f}",
                                 entry["flops"], entry["copies"], shape])
            for master in sorted(by_master):
                writer.writerow(["master", "", "", master, by_master[master][0], f"{by_master[master][1]:.4f}", "", "", ""])
        progress(f"wrote {arguments.csv}")


if __name__ == "__main__":
    try:
        main()
    except AreaError as error:
        print(f"area: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
