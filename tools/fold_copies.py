#!/usr/bin/env python3
"""Fold register copies into their sources"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_pattern(net):
    """Match a net as a whole token, escaped or plain"""
    if net.startswith("\\"):
        return re.compile(re.escape(net.strip()) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def main():
    parser = argparse.ArgumentParser(description="Fold each register copy of a flat netlist into its source, "
                                     "and write the equivalence hints that pair them.")
    parser.add_argument("netlist")
    parser.add_argument("single", help="netlist without copies")
    parser.add_argument("hints", help="folder for the hints")
    parser.add_argument("--suffix", default="_clone", help="a copy's name is its source's and this, and a number")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins, match)
    copy_name = re.compile(r"^(.*)" + re.escape(arguments.suffix) + r"\d+$")

    # Pair each copy with its source
    pairs = []
    for name, (master, pins, match) in instances.items():
        found = copy_name.match(name)
        if not found:
            continue
        source = found.group(1)
        if source not in instances:
            sys.exit(f"fold_copies: copy {name} has no source {source}")
        if "Q" not in pins or "Q" not in instances[source][1]:
            sys.exit(f"fold_copies: copy {name} or its source has no Q connection")
        pairs.append((name, source))
    print(f"fold_copies: {len(pairs)} copies of {len({source for _, source in pairs})} registers")

    # Delete the copies, move their loads onto their sources' outputs, and drop their nets
    spans = sorted((instances[name][2].span() for name, _ in pairs), reverse=True)
    for start, end in spans:
        text = text[:start] + text[end:]
    for name, source in pairs:
        copy_net = instances[name][1]["Q"]
        source_net = instances[source][1]["Q"].strip()
        pattern = net_pattern(copy_net)
        declaration = re.compile(r"^\s*wire\s+" + pattern.pattern + r"\s*;\n", re.M)
        text, declared = declaration.subn("", text)
        if declared != 1:
            sys.exit(f"fold_copies: net {plain(copy_net)} of copy {name} is declared {declared} times")
        text, loads = pattern.subn(lambda _: source_net + (" " if source_net.startswith("\\") else ""), text)
        if loads == 0:
            sys.exit(f"fold_copies: copy {name} drives nothing")
    Path(arguments.single).write_text(text)

    # Pair the registers of both netlists by name for the proof
    hints = Path(arguments.hints)
    hints.mkdir(parents=True, exist_ok=True)
    lines = [f"# written by tools/fold_copies.py from {arguments.netlist}"]
    index = 0
    for name, source in sorted(pairs) + sorted({(source, source) for _, source in pairs}):
        lines += [f"word a{index} = A:@q:{name}", f"word b{index} = B:@q:{source}", f"map a{index} = b{index}"]
        index += 1
    (hints / "hints.lec").write_text("\n".join(lines) + "\n")
    print(f"fold_copies: wrote {arguments.single} and {hints / 'hints.lec'}")


if __name__ == "__main__":
    main()
