#!/usr/bin/env python3
"""SRAM pin flop reset check"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_1P_"
MACRO_OUTPUTS = ("A_DOUT",)
CHECKED_PINS = re.compile(r"^(A_MEN|A_WEN|A_REN|A_ADDR|A_DIN|A_BM|A_BIST_\w+)$")


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Yield (cell name, body text) for every cell of a Liberty file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            char = text[position]
            depth += (char == "{") - (char == "}")
            position += 1
        if depth:
            raise CheckError(f"{path}: unbalanced braces in cell {match.group(1)}")
        yield match.group(1), text[match.end():position - 1]


def group_bodies(text, kind):
    """Bodies of the groups of one kind directly or deeper inside text, with their arguments."""
    result = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            char = text[position]
            depth += (char == "{") - (char == "}")
            position += 1
        result.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return result


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;]+);", text)
    return match.group(1).strip().strip('"').strip() if match else None


def read_liberty(paths):
    """Pin directions, output functions and asynchronous pins of every cell."""
    cells = {}
    for path in paths:
        for name, body in liberty_groups(path):
            pins, functions = {}, {}
            for pin_names, pin_body in group_bodies(body, "pin"):
                direction = attribute(pin_body, "direction")
                for pin in pin_names.split(","):
                    pins[pin.strip().strip('"')] = direction
                    function = attribute(pin_body, "function")
                    if function is not None:
                        functions[pin.strip().strip('"')] = function.replace(" ", "")
            asynchronous = {}
            sequential = group_bodies(body, "ff") + group_bodies(body, "latch")
            for _, ff_body in group_bodies(body, "ff"):
                for key in ("clear", "preset"):
                    expression = attribute(ff_body, key)
                    if expression is None:
                        continue
                    expression = expression.replace(" ", "").strip("()")
                    level = re.fullmatch(r"(!?)(\w+)'?", expression)
                    if not level:
                        raise CheckError(f"{name}: cannot read the {key} expression '{expression}'")
                    active_low = level.group(1) == "!" or expression.endswith("'")
                    asynchronous[level.group(2)] = "1" if active_low else "0"
            cells[name] = {"pins": pins, "functions": functions, "async": asynchronous,
                           "flop": bool(group_bodies(body, "ff")), "sequential": bool(sequential)}
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


def pass_through(cell):
    """(input pin, output pin, inverting) for a buffer or an inverter, else None."""
    if cell["sequential"]:
        return None
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").strip("()")
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]")


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise CheckError(f"unsupported constant {text}")
        bits = digits.rjust(width, "0")[-width:]
        return [f"'{bit.lower()}" for bit in bits]
    value = int(digits, base)
    return [f"'{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                self.module()
        if not self.modules:
            raise CheckError(f"{path}: no module found")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def module(self):
        name = self.name(self.take())
        module = {"widths": {}, "ports": {}, "instances": [], "assigns": []}
        self.current = module
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                self.assign()
            elif token in ("parameter", "localparam", "specify", "defparam"):
                raise CheckError(f"netlist: '{token}' in a gate-level netlist is not supported")
            else:
                self.instance(self.name(token))
        self.modules[name] = module

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            net = self.name(self.take())
            self.current["widths"][net] = width
            if kind in ("input", "output", "inout"):
                self.current["ports"][net] = kind
            separator = self.take()
            if separator == ";":
                break

    def bits_of(self, net):
        width = self.current["widths"].get(net)
        if width is None:
            return [net]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        net = self.name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{net}[{high}]"]
        return self.bits_of(net)

    def assign(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError("netlist: assign with sides of different widths")
        self.current["assigns"] += list(zip(left, right))

    def instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on instance of {cell} are not supported")
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.current["instances"].append((cell, name, pins))


# Check

def pin_bits(bits, pin):
    """Names of the single-bit pins of a possibly bused connection, MSB first."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def check(netlist_path, liberty_paths, list_path):
    cells = read_liberty(liberty_paths)
    netlist = Netlist(netlist_path)
    instantiated = {cell for module in netlist.modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in netlist.modules if name not in instantiated]
    if len(netlist.modules) != 1 or len(tops) != 1:
        raise CheckError(f"expected one flat module, found {len(netlist.modules)}: {' '.join(netlist.modules)}")
    top = tops[0]
    module = netlist.modules[top]
    print(f"macro flops: {top}, {len(module['instances'])} instances in {netlist_path}")

    # Net aliases from assigns
    alias = {}

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module["assigns"]:
        alias[left] = right

    # Drivers of every net bit
    drivers = {}
    macros = []
    unknown = set()
    for cell, name, pins in module["instances"]:
        if cell.startswith(MACRO_PREFIX):
            macros.append((cell, name, pins))
            outputs = MACRO_OUTPUTS
            is_output = lambda pin: pin.startswith(outputs)
        elif cell in cells:
            is_output = lambda pin, cell=cell: cells[cell]["pins"].get(pin) == "output"
        else:
            unknown.add(cell)
            continue
        for pin, bits in pins.items():
            if not is_output(pin):
                continue
            for bit_pin, bit in pin_bits(bits, pin):
                bit = resolve(bit)
                if bit.startswith("'"):
                    continue
                if bit in drivers:
                    raise CheckError(f"net {bit} has two drivers: {drivers[bit][1]} and {name}")
                drivers[bit] = (cell, name, bit_pin, pins)
    if unknown:
        raise CheckError(f"cells missing from the Liberty files: {' '.join(sorted(unknown))}")
    if not macros:
        raise CheckError(f"no {MACRO_PREFIX}* macro in {netlist_path}")

    # Follow a net back through buffers and inverters
    def trace(bit):
        inverted = False
        seen = set()
        while True:
            bit = resolve(bit)
            if bit.startswith("'"):
                return ("constant", bit, inverted)
            if bit in seen:
                return ("loop", bit, inverted)
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                kind = "port" if bit.split("[")[0] in module["ports"] else "undriven"
                return (kind, bit, inverted)
            cell, name, pin, pins = driver
            if cell.startswith(MACRO_PREFIX):
                return ("macro", f"{name} ({cell})", inverted)
            if cells[cell]["functions"].get(pin) in ("1", "0"):
                return ("constant", "'" + cells[cell]["functions"][pin], inverted)
            through = pass_through(cells[cell])
            if through:
                input_pin, _, inverting = through
                bit = pins.get(input_pin, ["'z"])[0]
                inverted ^= inverting
                continue
            if cells[cell]["flop"]:
                return ("flop", (cell, name, pins), inverted)
            return ("logic", f"{name} ({cell})", inverted)

    # Flops behind the functional and BIST pins
    flops = {}
    pins_checked = 0
    sources = {}
    for macro_cell, macro_name, pins in macros:
        for pin, bits in sorted(pins.items()):
            if not CHECKED_PINS.match(pin):
                continue
            for bit_pin, bit in pin_bits(bits, pin):
                pins_checked += 1
                kind, source, _ = trace(bit)
                sources[kind] = sources.get(kind, 0) + 1
                if kind == "flop":
                    cell, name, flop_pins = source
                    entry = flops.setdefault(name, {"cell": cell, "pins": flop_pins, "targets": []})
                    entry["targets"].append(f"{macro_name}/{bit_pin}")
    tally = ", ".join(f"{count} from a {kind}" for kind, count in sorted(sources.items()))
    print(f"macro flops: {len(macros)} macros, {pins_checked} functional and BIST pin bits traced ({tally})")

    # Asynchronous pins of each flop
    failures = []
    lines = []
    for name in sorted(flops):
        entry = flops[name]
        cell = cells[entry["cell"]]
        states = []
        for pin, inactive in sorted(cell["async"].items()):
            bits = entry["pins"].get(pin)
            if not bits:
                states.append(f"{pin} unconnected")
                failures.append(f"{name} ({entry['cell']}): {pin} is unconnected")
                continue
            kind, source, inverted = trace(bits[0])
            level = source[1:] if kind == "constant" else None
            if level in ("0", "1") and inverted:
                level = "1" if level == "0" else "0"
            if level == inactive:
                states.append(f"{pin} tied {level}")
            else:
                where = f"constant {level}" if level is not None else f"{kind} {source if isinstance(source, str) else source[1]}"
                states.append(f"{pin} from {where}")
                failures.append(f"{name} ({entry['cell']}): {pin} is driven from {where}, "
                                f"not tied to its inactive level {inactive}")
        if not cell["async"]:
            states.append("no asynchronous pin")
        targets = entry["targets"]
        shown = ", ".join(targets[:3]) + (f" and {len(targets) - 3} more" if len(targets) > 3 else "")
        lines.append(f"{name} {entry['cell']} {'; '.join(states)} -> {shown}")

    if list_path:
        Path(list_path).parent.mkdir(parents=True, exist_ok=True)
        Path(list_path).write_text("".join(line + "\n" for line in lines))
        print(f"macro flops: list written to {list_path}")
    else:
        for line in lines:
            print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"macro flops: {len(flops)} flops checked, {len(failures)} with a live asynchronous reset or set")
    if not flops:
        raise CheckError("no flop drives a macro pin, so nothing was checked")
    return not failures


def default_liberty():
    path = os.environ.get("STDCELL_SLOW_LIB")
    if path:
        return [path]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
    return [str(kit / "sg13g2_stdcell_slow_1p08V_125C.lib")]


def main():
    parser = argparse.ArgumentParser(description="Fail on an SRAM pin flop with a live asynchronous reset or set.")
    parser.add_argument("netlist", help="synthesized or placed gate-level Verilog")
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (default: the kit's slow corner)")
    parser.add_argument("--list", help="write the list of flops to this file instead of the output")
    args = parser.parse_args()
    try:
        passed = check(args.netlist, args.liberty or default_liberty(), args.list)
    except CheckError as error:
        print(f"FAIL macro flops: {error}")
        return 1
    print("PASS macro flops" if passed else "FAIL macro flops")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
