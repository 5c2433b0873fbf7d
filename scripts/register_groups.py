#!/usr/bin/env python3
"""Register groups by load cycle and clock power"""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_breakdown as area  # noqa: E402

BEATS = 9
LATENCY = 34

# Sources of each group, first match. Every other register belongs to the
# data path.
SOURCES = [
    ("*.u_gain_ram.pin_*", "data path read, table access"),
    ("*.u_atten_ram.pin_*", "data path read, table access"),
    ("*.u_gain_ram.rdata", "data path read, table read-back, BIST read"),
    ("*.u_atten_ram.rdata", "data path read, table read-back, BIST read"),
    ("u_bist_if.bist_dout", "BIST read"),
    ("u_bist_if.select_*", "BIST read"),
    ("u_bist_if.*", "BIST port"),
    ("u_cfg_regs.u_sync_*", "register port"),
    ("u_cfg_regs.u_*", "register write"),
    ("u_cfg_regs.enable", "register write"),
    ("u_cfg_regs.*_count", "data path events, register write (clear)"),
    ("u_cfg_regs.*_cfg_en", "table access"),
    ("u_cfg_regs.stage_*", "register port, table access"),
    ("u_cfg_regs.response_*", "register read, table read-back"),
    ("u_cfg_regs.*", "register port"),
    ("u_cfg_frontend.*", "register port (clk_cfg)"),
    ("u_reset_sync*", "reset"),
    ("u_sync_reset*", "reset"),
    ("*", "data path"),
]

STATES = ["reset", "window", "BIST", "table access", "register access", "idle"]


class GroupError(Exception):
    pass


def progress(message):
    print(f"groups: {message}", file=sys.stderr, flush=True)


def read_registers(path):
    try:
        sources = area.read_registers(path)
    except area.AreaError as error:
        raise GroupError(str(error))
    groups = defaultdict(list)
    instance_group = {}
    for instance, source in sources.items():
        name = area.register_group(source)[0]
        groups[name].append(source)
        instance_group[instance] = name
    if not groups:
        raise GroupError(f"{path} lists no kept register")
    return groups, instance_group


def read_power(path, instance_group):
    power = defaultdict(lambda: [0.0, 0.0, 0])
    copies = defaultdict(int)
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise GroupError(f"cannot read the instance power {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                    raise GroupError(f"{path}:1: unexpected header '{line.strip()}'")
                continue
            if len(fields) != 6:
                raise GroupError(f"{path}:{number}: cannot parse '{line.strip()}'")
            name = fields[0]
            clone = re.match(r"^(.*)_clone\d+$", name)
            original = clone.group(1) if clone else name
            if original not in instance_group:
                continue
            try:
                internal, total = float(fields[2]), float(fields[5])
            except ValueError:
                raise GroupError(f"{path}:{number}: cannot parse '{line.strip()}'")
            group = instance_group[original]
            power[group][0] += internal
            power[group][1] += total
            power[group][2] += 1
            if clone:
                copies[group] += 1
            else:
                seen.add(original)
    absent = sorted(set(instance_group) - seen)
    if absent:
        raise GroupError(f"{len(absent)} registers of the list have no power in {path}, such as {absent[0]}")
    return power, copies


# Load conditions from the RTL

RTL_TOKEN = re.compile(r"\d+'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|[A-Za-z_$][A-Za-z0-9_$]*|\d+|"
                       r"<=|>=|==|!=|&&|\|\||<<|>>|[^\s]")


def rtl_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return RTL_TOKEN.findall(text)


def join_tokens(tokens):
    text = " ".join(tokens)
    text = re.sub(r"\s*([\[\]\(\)])\s*", r"\1", text)
    text = re.sub(r"(\w)\(", r"\1(", text)
    text = re.sub(r"\s*'\s*\(", "'(", text)
    text = re.sub(r"\s*,\s*", ", ", text)
    text = re.sub(r"(!|~)\s+", r"\1", text)
    text = re.sub(r"(^|\(|&& |\|\| )([|&^]) ", r"\1\2", text)
    return text


class BlockReader:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.position = 0
        self.where = where
        self.loads = defaultdict(list)
        self.resets = set()

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
        raise GroupError(f"{self.where}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, value=None):
        token = self.peek()
        if not token:
            self.fail("unexpected end of the block")
        if value is not None and token != value:
            self.fail(f"expected '{value}'")
        self.position += 1
        return token

    def parenthesized(self):
        self.take("(")
        depth = 1
        start = self.position
        while depth:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
        return join_tokens(self.tokens[start:self.position - 1])

    def statement(self, conditions, reset):
        token = self.peek()
        if token == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            while self.peek() != "end":
                self.statement(conditions, reset)
            self.take("end")
            if self.peek() == ":":
                self.take()
                self.take()
        elif token == "if":
            self.take()
            condition = self.parenthesized()
            is_reset = reset is not None and not conditions and re.fullmatch(rf"!\s*{reset}|~\s*{reset}", condition)
            self.statement(conditions + [condition], "RESET" if is_reset else None)
            if self.peek() == "else":
                self.take()
                self.statement(conditions if is_reset else conditions + [f"!({condition})"], None)
        elif token in ("case", "unique", "priority"):
            if token != "case":
                self.take()
            self.take("case")
            subject = self.parenthesized()
            labels_before = []
            while self.peek() != "endcase":
                labels = []
                start = self.position
                while self.peek() != ":":
                    self.take()
                labels = join_tokens(self.tokens[start:self.position])
                self.take(":")
                if labels == "default":
                    condition = " && ".join(f"{subject} != {label}" for label in labels_before) or "1"
                else:
                    labels_before.append(labels)
                    condition = f"{subject} == {labels}"
                self.statement(conditions + [condition], reset)
            self.take("endcase")
        elif token == "for":
            self.take()
            self.parenthesized()
            self.statement(conditions, reset)
        elif token == ";":
            self.take()
        else:
            start = self.position
            while self.peek() not in ("<=", "="):
                self.take()
            target = self.tokens[start]
            self.take()
            while self.peek() != ";":
                self.take()
            self.take(";")
            if self.tokens[start + 1:start + 2] == ["."] or self.tokens[start - 1:start] == ["."]:
                self.fail("hierarchical assignment")
            if reset == "RESET":
                self.resets.add(target)
            else:
                self.loads[target].append(list(conditions))


def read_rtl(paths):
    modules = {}
    for path in paths:
        try:
            tokens = rtl_tokens(Path(path).read_text())
        except OSError as error:
            raise GroupError(f"cannot read RTL {path}: {error}")
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            name = tokens[index + 1]
            end = tokens.index("endmodule", index)
            body = tokens[index:end]
            module = {"instances": {}, "registers": {}}
            modules[name] = module

            # Instances, named u_*
            for position in range(1, len(body) - 1):
                if body[position].startswith("u_") and body[position + 1] == "(":
                    back = position - 1
                    if body[back] == ")":
                        depth = 0
                        while True:
                            depth += body[back] == ")"
                            depth -= body[back] == "("
                            back -= 1
                            if depth == 0:
                                break
                        back -= 1
                    if re.fullmatch(r"[A-Za-z_]\w*", body[back]):
                        module["instances"][body[position]] = body[back]

            # Clocked blocks
            position = 0
            while position < len(body):
                if body[position] != "always_ff":
                    position += 1
                    continue
                close = body.index(")", position)
                sensitivity = body[position + 2:close]
                clock = sensitivity[sensitivity.index("posedge") + 1] if "posedge" in sensitivity else "?"
                reset = sensitivity[sensitivity.index("negedge") + 1] if "negedge" in sensitivity else None
                reader = BlockReader(body[close + 1:], f"{path}: always_ff in {name}")
                reader.statement([], reset)
                for target, sites in reader.loads.items():
                    entry = module["registers"].setdefault(target, {"clock": clock, "reset": False, "sites": []})
                    entry["sites"].extend(sites)
                for target in reader.resets:
                    entry = module["registers"].setdefault(target, {"clock": clock, "reset": False, "sites": []})
                    entry["reset"] = True
                position = close + 1 + reader.position
            index = end + 1
    return modules


# Join the two branches of an if and drop repeats
def merge_sites(sites):
    sites = [tuple(site) for site in sites]
    merged = True
    while merged:
        merged = False
        unique = list(dict.fromkeys(sites))
        for site in unique:
            if site and site[-1] and not site[-1].startswith("!("):
                other = site[:-1] + (f"!({site[-1]})",)
                if other in unique:
                    sites = [entry for entry in unique if entry not in (site, other)] + [site[:-1]]
                    merged = True
                    break
        else:
            sites = unique
    return [list(site) for site in sites]


def load_condition(modules, top, group):
    module = top
    parts = group.split(".")
    for part in parts[:-1]:
        if part.startswith("u_"):
            if part not in modules[module]["instances"]:
                return None
            module = modules[module]["instances"][part]
            if module not in modules:
                return None
    entry = modules[module]["registers"].get(parts[-1])
    if entry is None:
        return None
    sites = merge_sites(entry["sites"])
    if any(not site for site in sites):
        text = "every cycle"
    else:
        terms = [" && ".join(site) for site in sites]
        text = " || ".join(f"({term})" if len(terms) > 1 and len(site) > 1 else term
                           for term, site in zip(terms, sites))
    if entry["clock"] != "clk":
        text = f"[{entry['clock']}] {text}"
    return text


# Trace

class Trace:
    def __init__(self, path, scope, clock):
        self.path = path
        self.scope = scope
        self.clock = clock

    def read_header(self, handle):
        scopes = []
        names = defaultdict(list)
        widths = {}
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    raise GroupError(f"{self.path}:{number}: cannot parse '{line.strip()}'")
                names[".".join(scopes + [words[4]])].append(words[3])
                widths[words[3]] = int(words[2])
            elif words[0] == "$enddefinitions":
                return names, widths
        raise GroupError(f"{self.path}: no $enddefinitions")

    def read(self, registers, samples):
        try:
            handle = open(self.path)
        except OSError as error:
            raise GroupError(f"cannot read the trace {self.path}: {error}")
        with handle:
            names, widths = self.read_header(handle)
            full = lambda name: f"{self.scope}.{name}" if name else self.scope
            missing = [name for name in list(registers) + list(samples) + [self.clock] if full(name) not in names]
            if missing:
                raise GroupError(f"{len(missing)} signals are not in the trace {self.path}, such as {full(missing[0])}")

            # Watch each register's and sample's identifier
            clock_id = names[full(self.clock)][0]
            register_of = defaultdict(list)
            for index, name in enumerate(registers):
                for identifier in names[full(name)]:
                    register_of[identifier].append(index)
            sample_of = defaultdict(list)
            for index, name in enumerate(samples):
                sample_of[names[full(name)][0]].append(index)
            values = {}
            sample_values = [0] * len(samples)
            changes = []
            cycles = []
            pending = {}
            clock_value = "x"

            # Changes between two rising edges count at the later one, and
            # the samples are taken just before it
            changed = set()

            def settle():
                nonlocal clock_value
                snapshot = list(sample_values)
                rising = False
                for identifier, value in pending.items():
                    if identifier == clock_id:
                        rising = clock_value == "0" and value == "1"
                        clock_value = value
                    if identifier in register_of and identifier in values and values[identifier] != value:
                        changed.update(register_of[identifier])
                    values[identifier] = value
                    if identifier in sample_of:
                        number = int(value, 2) if re.fullmatch(r"[01]+", value) else -1
                        for index in sample_of[identifier]:
                            sample_values[index] = number
                if rising:
                    cycles.append(snapshot)
                    changes.append(set(changed))
                    changed.clear()
                pending.clear()

            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                first = line[0]
                if first == "#":
                    settle()
                elif first in "01xzXZ":
                    pending[line[1:].strip()] = first.lower()
                elif first in "bB":
                    parts = line[1:].split()
                    if len(parts) != 2:
                        raise GroupError(f"{self.path}: cannot parse value line '{line.strip()}'")
                    pending[parts[1]] = parts[0].lower()
                elif first in "rR" or line.startswith("$"):
                    continue
                else:
                    raise GroupError(f"{self.path}: cannot parse value line '{line.strip()}'")
            settle()
        if not cycles:
            raise GroupError(f"no rising edge of {full(self.clock)} in {self.path}")
        return cycles, changes, names


def read_activity(path, ports):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise GroupError(f"cannot read the activity {path}: {error}")
    duties = {}
    for port in ports:
        match = re.search(rf'^set "::so::activity\({re.escape(port)}\)" \{{(\S+) (\S+)\}}', text, re.M)
        if not match:
            raise GroupError(f"{path} has no activity for {port}")
        duties[port] = float(match.group(2))
    return duties


# Report

def percent(count, total):
    if not count:
        return "."
    return f"{100.0 * count / total:.0f}" if total else "-"


def shorten(text, width):
    return text if len(text) <= width else text[:width - 3] + "..."


def main():
    parser = argparse.ArgumentParser(description="List the register groups with their sources, load cycles "
                                     "in the window and clock power.")
    parser.add_argument("--registers", required=True, help="register list of synthesis (source, fate, instance)")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--trace", required=True, help="VCD of the workload run")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--top", default="macroom_ecf", help="top module")
    parser.add_argument("--scope", default="macroom_ecf_tb.dut", help="scope of the top in the trace")
    parser.add_argument("--strip-input", default="u_strip_input", help="strip input instance")
    parser.add_argument("--register-port", default="u_cfg_regs", help="register port instance")
    parser.add_argument("--bist", default="u_bist_if", help="BIST interface instance")
    parser.add_argument("--activity", help="activity of the sign-off workload, compared with the trace's duties")
    parser.add_argument("--report", help="write the tables here as well")
    parser.add_argument("--csv", help="write the figures here")
    arguments = parser.parse_args()

    groups, instance_group = read_registers(arguments.registers)
    progress(f"{len(groups)} register groups of {len(instance_group)} flops")
    power, copies = read_power(arguments.power, instance_group)
    modules = read_rtl(arguments.rtl)
    if arguments.top not in modules:
        raise GroupError(f"the RTL has no module {arguments.top}")

    # Find the macros and the clock gates from the RTL hierarchy
    def instances_of(module, path):
        for instance, child in modules.get(module, {}).get("instances", {}).items():
            yield f"{path}{instance}", child
            yield from instances_of(child, f"{path}{instance}.")
    found = list(instances_of(arguments.top, ""))
    progress(f"{len(found)} instances in the RTL below {arguments.top}")

    # Pick the signals
    order = sorted(groups)
    strip = arguments.strip_input
    port = arguments.register_port
    samples = [f"{strip}.gain_read", f"{strip}.read_index", f"{strip}.rst_n", f"{arguments.bist}.bist_active",
               f"{port}.state", f"{port}.table_hit", "strip_u_valid", "bist_en", "cfg_req"]
    trace_header = Trace(arguments.trace, arguments.scope, "clk_trig")
    try:
        with open(arguments.trace) as handle:
            names, _ = trace_header.read_header(handle)
    except OSError as error:
        raise GroupError(f"cannot read the trace {arguments.trace}: {error}")
    prefix = arguments.scope + "."
    scopes = defaultdict(set)
    for name in names:
        if name.startswith(prefix):
            path, _, leaf = name[len(prefix):].rpartition(".")
            scopes[path].add(leaf)

    # Macro scopes hold the functional and BIST pins, and a clock gate the wrapper's pins
    macros = sorted(path for path, leaves in scopes.items()
                    if {"A_MEN", "A_REN", "A_WEN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"} <= leaves)
    gates = sorted(path for path, leaves in scopes.items() if {"enable", "test_enable", "gated_clk"} <= leaves)
    if not macros:
        raise GroupError(f"no macro found in the trace below {arguments.scope}")
    macro_pins = ["A_MEN", "A_REN", "A_WEN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"]
    first_macro = len(samples)
    for macro in macros:
        samples += [f"{macro}.{pin}" for pin in macro_pins]
    first_gate = len(samples)
    samples += [f"{gate}.enable" for gate in gates]
    progress(f"{len(macros)} macros and {len(gates)} clock gates in the trace")

    progress(f"reading {arguments.trace}")
    cycles, changes, _ = Trace(arguments.trace, arguments.scope, "clk_trig").read(order, samples)
    progress(f"{len(cycles)} clk_trig cycles")

    # Find the windows: beats 0 to 8 on the ports in consecutive cycles
    ends = []
    run = -1
    for cycle, values in enumerate(cycles):
        beat = values[1] if values[0] == 1 else None
        if beat == 0:
            run = 0
        elif beat is not None and beat == run + 1:
            run = beat
        else:
            run = -1
        if run == BEATS - 1:
            ends.append(cycle)
            run = -1
    if not ends:
        raise GroupError("no complete window in the trace")
    progress(f"{len(ends)} windows, t8 at cycles {ends[0]} to {ends[-1]}")
    windows = len(ends)

    # Count each group's changes at each phase of the window
    phase_counts = [[0] * BEATS for _ in order]
    total_changes = [0] * len(order)
    for cycle, changed in enumerate(changes):
        for index in changed:
            total_changes[index] += 1
    for end in ends:
        for phase in range(BEATS):
            for index in changes[end - BEATS + 1 + phase]:
                phase_counts[index][phase] += 1

    # Classify every cycle of the workload
    in_window = [False] * len(cycles)
    for end in ends:
        for cycle in range(end - BEATS + 1, min(len(cycles), end + LATENCY + 1)):
            in_window[cycle] = True
    states = defaultdict(int)
    for cycle, values in enumerate(cycles):
        if values[2] != 1:
            state = "reset"
        elif in_window[cycle]:
            state = "window"
        elif values[3] == 1:
            state = "BIST"
        elif values[4] not in (0, 1) and values[5] == 1:
            state = "table access"
        elif values[4] not in (0, 1):
            state = "register access"
        else:
            state = "idle"
        states[state] += 1
    duty = {name: sum(1 for values in cycles if values[samples.index(name)] == 1) / len(cycles)
            for name in ("strip_u_valid", "bist_en", "cfg_req")}

    # Macro enables at each phase and over the workload
    macro_rows = []
    macro_figures = []
    for number, macro in enumerate(macros):
        base = first_macro + number * len(macro_pins)
        pin = {name: base + offset for offset, name in enumerate(macro_pins)}
        per_phase = {"enable": [0] * BEATS, "read": [0] * BEATS}
        for end in ends:
            for phase in range(BEATS):
                values = cycles[end - BEATS + 1 + phase]
                if values[pin["A_BIST_EN"]] != 1 and values[pin["A_MEN"]] == 1:
                    per_phase["enable"][phase] += 1
                    if values[pin["A_REN"]] == 1:
                        per_phase["read"][phase] += 1
        totals = defaultdict(int)
        for values in cycles:
            if values[pin["A_BIST_EN"]] == 1:
                if values[pin["A_BIST_MEN"]] == 1:
                    totals["BIST read" if values[pin["A_BIST_REN"]] == 1 else
                           "BIST write" if values[pin["A_BIST_WEN"]] == 1 else "BIST enable"] += 1
            elif values[pin["A_MEN"]] == 1:
                totals["read" if values[pin["A_REN"]] == 1 and values[pin["A_WEN"]] != 1 else
                       "write" if values[pin["A_WEN"]] == 1 else "enable"] += 1
        for kind in ("enable", "read"):
            macro_rows.append([macro, kind] + [percent(count, windows) for count in per_phase[kind]]
                              + [f"{sum(per_phase[kind]) / windows:.2f}"])
        macro_figures.append((macro, per_phase, totals))

    # Clock gate enables at each phase
    gate_rows = []
    for number, gate in enumerate(gates):
        index = first_gate + number
        per_phase = [0] * BEATS
        for end in ends:
            for phase in range(BEATS):
                per_phase[phase] += cycles[end - BEATS + 1 + phase][index] == 1
        high = sum(1 for values in cycles if values[index] == 1)
        gate_rows.append([gate] + [percent(count, windows) for count in per_phase]
                         + [f"{sum(per_phase) / windows:.2f}", f"{100.0 * high / len(cycles):.2f}"])

    # Assemble the group rows
    rows = []
    missing_rtl = []
    for index, name in enumerate(order):
        condition = load_condition(modules, arguments.top, name)
        if condition is None:
            missing_rtl.append(name)
            condition = "not found in the RTL"
        sources = next(text for pattern, text in SOURCES if fnmatch.fnmatchcase(name, pattern))
        internal, total, _ = power[name]
        seen = sum(1 for count in phase_counts[index] if count)
        rows.append({
            "group": name, "unit": area.unit_of_name(name), "flops": len(groups[name]), "copies": copies[name],
            "sources": sources, "condition": condition, "phases": phase_counts[index], "seen": seen,
            "changes": total_changes[index], "internal": internal, "total": total,
        })
    if missing_rtl:
        raise GroupError(f"{len(missing_rtl)} register groups have no load in the RTL, such as {missing_rtl[0]}")
    rows.sort(key=lambda row: (-row["total"], row["group"]))
    group_power = sum(row["total"] for row in rows)

    # Write the tables
    sections = []
    sections.append("\n".join([
        f"Register groups of {arguments.top}",
        f"Trace {arguments.trace}: {len(cycles):,d} clk_trig cycles, {windows} windows",
        "",
        f"Columns t0 to t8 give the percentage of the {windows} windows in which the group changes value in",
        "that cycle, where tk is the cycle in which beat k of the window is on the strip ports (taken from",
        f"{strip}'s beat counter). A change is counted in the cycle that ends with the edge that loads it,",
        "and a stage working at t8 + n appears in column t((8 + n) mod 9). A change shows a load, but a",
        "load of the same value shows none, so the RTL load condition is given as well. 'seen' counts the",
        "columns with any change, and 'all' gives the changes in every cycle of the workload. Power is the",
        "total of the group's flops and copies in the sign-off run, in mW.",
    ]))
    table = []
    for row in rows:
        table.append([row["group"], f"{row['flops']}" + (f"+{row['copies']}" if row["copies"] else ""),
                      f"{row['total'] * 1e3:.3f}", f"{100 * row['total'] / group_power:.1f}",
                      *[percent(count, windows) for count in row["phases"]], str(row["seen"]),
                      f"{100.0 * row['changes'] / len(cycles):.1f}", row["sources"], shorten(row["condition"], 60)])
    sections.append("Register groups by clock power\n\n" + area.format_table(
        ["group", "flops", "mW", "%", "t0", "t1", "t2", "t3", "t4", "t5", "t6", "t7", "t8", "seen", "all %",
         "sources", "RTL load condition"], table, "lrrr" + "r" * 11 + "ll"))

    seen_classes = defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        key = row["seen"]
        seen_classes[key][0] += 1
        seen_classes[key][1] += row["flops"] + row["copies"]
        seen_classes[key][2] += row["total"]
    table = [[str(key), str(seen_classes[key][0]), f"{seen_classes[key][1]:,d}", f"{seen_classes[key][2] * 1e3:.3f}"]
             for key in sorted(seen_classes)]
    sections.append("Groups by the number of window cycles in which they change\n\n" + area.format_table(
        ["cycles seen", "groups", "flops", "mW"], table, "rrrr"))

    sections.append("Macro enables in the window, percentage of windows (functional pins only)\n\n" + area.format_table(
        ["macro", "pin", "t0", "t1", "t2", "t3", "t4", "t5", "t6", "t7", "t8", "per window"], macro_rows,
        "ll" + "r" * 10))
    table = []
    for macro, _, totals in macro_figures:
        table.append([macro] + [f"{totals[kind]:,d}" for kind in ("read", "write", "enable", "BIST read",
                                                                  "BIST write", "BIST enable")])
    sections.append(f"Macro accesses over the workload ({len(cycles):,d} cycles)\n\n" + area.format_table(
        ["macro", "reads", "writes", "enable only", "BIST reads", "BIST writes", "BIST enable only"], table,
        "lrrrrrr"))

    if gate_rows:
        sections.append("Clock gate enables in the window, percentage of windows\n\n" + area.format_table(
            ["clock gate", "t0", "t1", "t2", "t3", "t4", "t5", "t6", "t7", "t8", "per window", "all %"], gate_rows,
            "l" + "r" * 11))

    table = [[state, f"{states[state]:,d}", f"{100.0 * states[state] / len(cycles):.1f}"] for state in STATES]
    text = ("Workload cycles by state, first match: reset, window (t0 to t8 + 34 of a window), "
            "BIST select high, table access, register access, idle\n\n"
            + area.format_table(["state", "cycles", "%"], table, "lrr"))
    if arguments.activity:
        activity = read_activity(arguments.activity, list(duty))
        table = [[port_name, f"{duty[port_name]:.4f}", f"{activity[port_name]:.4f}"] for port_name in duty]
        text += ("\n\nHigh fraction of cycles in the trace and in the sign-off activity\n\n"
                 + area.format_table(["port", "trace", "sign-off"], table, "lrr"))
    sections.append(text)

    report = "\n\n".join(sections) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(report)
        progress(f"wrote {arguments.report}")

    if arguments.csv:
        Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "unit", "flops", "copies", "internal_w", "total_w",
                             *[f"t{phase}" for phase in range(BEATS)], "windows", "changes", "cycles", "sources",
                             "condition"])
            for row in rows:
                writer.writerow(["group", row["group"], row["unit"], row["flops"], row["copies"],
                                 f"{row['internal']:.6e}", f"{row['total']:.6e}", *row["phases"], windows,
                                 row["changes"], len(cycles), row["sources"], row["condition"]])
            for macro, per_phase, totals in macro_figures:
                for kind in ("enable", "read"):
                    writer.writerow(["macro " + kind, macro, "", "", "", "", "", *per_phase[kind], windows,
                                     "", len(cycles), "", ""])
                for kind, count in sorted(totals.items()):
                    writer.writerow(["macro access", macro, kind, "", "", "", "", *[""] * BEATS, windows, count,
                                     len(cycles), "", ""])
            for state in STATES:
                writer.writerow(["state", state, "", "", "", "", "", *[""] * BEATS, windows, states[state],
                                 len(cycles), "", ""])
        progress(f"wrote {arguments.csv}")


if __name__ == "__main__":
    try:
        main()
    except GroupError as error:
        print(f"groups: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
