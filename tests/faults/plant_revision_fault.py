#!/usr/bin/env python3
"""Metal revision faults in a copy of a DEF and netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from check_revision import REVISION_PATTERN, plain  # noqa: E402

FAULTS = ("constant_bit", "missing_tie_high")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(([^;]*)\)\s*;[ \t]*\n", re.M)
COMPONENT = re.compile(r"^[ \t]*-[ \t]+(\S+)[ \t]+(\S+)[^;]*;[ \t]*\n", re.M)


class FaultError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;[ \t]*\n", text, re.M)
    end = re.search(rf"^END {name}\b", text[start.end():], re.M) if start else None
    if not end:
        raise FaultError(f"no {name} section")
    return start, start.end(), start.end() + end.start()


def recount(text, name, change):
    start, _, _ = section(text, name)
    count = int(start.group(1)) + change
    return text[:start.start()] + f"{name} {count} ;\n" + text[start.end():]


def find_tie(names, bit, side):
    pattern = re.compile(REVISION_PATTERN)
    found = [name for name in names if (match := pattern.fullmatch(plain(name)))
             and int(match.group("bit")) == bit and match.group("side") == side]
    if len(found) != 1:
        raise FaultError(f"{len(found)} instances match the {side} tie of bit {bit}")
    return found[0]


# DEF edits

def def_components(text):
    _, start, end = section(text, "COMPONENTS")
    return {match.group(1): match for match in COMPONENT.finditer(text, start, end)}


def def_remove(text, name):
    match = def_components(text)[name]
    text = text[:match.start()] + text[match.end():]
    text = recount(text, "COMPONENTS", -1)
    return re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)\s*", "", text)


def def_add(text, line):
    _, start, _ = section(text, "COMPONENTS")
    return recount(text[:start] + line + "\n" + text[start:], "COMPONENTS", 1)


def def_move_pin(text, name, pin, net):
    """Take an instance pin off its net and put it on a new net of its own"""
    connection = re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)\s*")
    if len(connection.findall(text)) != 1:
        raise FaultError(f"pin {pin} of {name} is not on exactly one net")
    text = connection.sub("", text)
    _, start, _ = section(text, "NETS")
    return recount(text[:start] + f"    - {net} ( {name} {pin} ) + USE SIGNAL ;\n" + text[start:], "NETS", 1)


def def_attach(text, net, name, pin):
    head = re.compile(rf"^([ \t]*-[ \t]+{re.escape(net)})(\s)", re.M)
    _, start, end = section(text, "NETS")
    match = head.search(text, start, end)
    if not match:
        raise FaultError(f"no net {net}")
    return text[:match.end(1)] + f" ( {name} {pin} )" + text[match.end(1):]


# Netlist edits

def netlist_instances(text):
    return {match.group(2).lstrip("\\"): match for match in INSTANCE.finditer(text)}


def netlist_remove(text, name):
    match = netlist_instances(text)[name]
    return text[:match.start()] + text[match.end():]


def netlist_set_pin(text, name, pin, net):
    """Put an instance pin on another net, and give the old net back"""
    match = netlist_instances(text)[name]
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = connection.search(match.group(3))
    if not found:
        raise FaultError(f"pin {pin} of {name} has no net in the netlist")
    body = match.group(3)[:found.start()] + f".{pin}({net})" + match.group(3)[found.end():]
    replaced = match.group(0).replace(match.group(3), body)
    return text[:match.start()] + replaced + text[match.end():], found.group(1).strip()


def netlist_add(text, master, name, pin, net, wire=None):
    at = text.rindex("endmodule")
    declaration = f" wire {wire};\n" if wire else ""
    return text[:at] + declaration + f" {master} {name} (.{pin}({net}));\n" + text[at:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF and netlist with one metal revision fault.")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("output", help="folder for the faulty files")
    parser.add_argument("--bit", type=int, default=0, help="revision bit to break")
    arguments = parser.parse_args()

    try:
        layout = Path(arguments.def_file).read_text()
        netlist = Path(arguments.netlist).read_text()
        components = def_components(layout)
        instances = netlist_instances(netlist)
        low_def = find_tie(components, arguments.bit, "lo")
        high_def = find_tie(components, arguments.bit, "hi")
        low_netlist = find_tie(instances, arguments.bit, "lo")
        high_netlist = find_tie(instances, arguments.bit, "hi")

        # Drive the bit's net from a new tie-low, as synthesis would for a constant
        if arguments.fault == "constant_bit":
            tie = f"fault_tie_{arguments.bit}"
            unused = f"fault_unused_{arguments.bit}"
            netlist, bit_net = netlist_set_pin(netlist, low_netlist, "L_LO", unused)
            netlist = netlist_add(netlist, "sg13g2_tielo", tie, "L_LO", bit_net if not bit_net.startswith("\\")
                                  else bit_net + " ", wire=unused)
            low_line = components[low_def].group(0)
            net_match = re.search(rf"^[ \t]*-[ \t]+(\S+)[^;]*?\(\s*{re.escape(low_def)}\s+L_LO\s*\)", layout, re.M)
            if not net_match:
                raise FaultError(f"the tie-low {low_def} drives no net in the DEF")
            layout = def_move_pin(layout, low_def, "L_LO", unused)
            layout = def_attach(layout, net_match.group(1), tie, "L_LO")
            layout = def_add(layout, low_line.replace(low_def, tie, 1).rstrip("\n"))
            print(f"plant_revision_fault: bit {arguments.bit}'s net {plain(bit_net)} now comes from {tie}, "
                  f"and {plain(low_def)} drives {unused}")

        # Leave the tie-high out of both
        else:
            layout = def_remove(layout, high_def)
            netlist = netlist_remove(netlist, high_netlist)
            print(f"plant_revision_fault: {plain(high_def)} removed")
    except (FaultError, OSError, KeyError, ValueError) as error:
        sys.exit(f"plant_revision_fault: {error}")

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / Path(arguments.def_file).name).write_text(layout)
    (output / Path(arguments.netlist).name).write_text(netlist)
    print(f"plant_revision_fault: wrote {arguments.fault} into {output}")


if __name__ == "__main__":
    main()
