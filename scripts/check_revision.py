#!/usr/bin/env python3
"""Metal revision ties and read data cones"""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from area_breakdown import AreaError, VerilogReader, pin_direction, read_liberty
from area_breakdown import read_def as read_def_design
from check_routes import CheckError, Findings, Layout, read_def, read_lef

# Names are matched with escapes removed and '/' read as '.'
REVISION_PATTERN = r"(?:.*\.)?u_metal_revision_(?P<bit>\d+)\.u_(?P<side>lo|hi)"
RESPONSE_FLOP = r"u_cfg_regs\.response_rdata\[{bit}\](?:\$.*)?"
PORT_FLOP = r"u_cfg_frontend\.cfg_rdata\[{bit}\](?:\$.*)?"


def say(text):
    print(f"check-revision: {text}", file=sys.stderr, flush=True)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).replace("/", ".")


def find_ties(names, pattern, count):
    """Instances of each bit's tie-low and tie-high, and names that match with a bit out of range"""
    found = defaultdict(list)
    stray = []
    for name in names:
        match = pattern.fullmatch(plain(name))
        if not match:
            continue
        bit = int(match.group("bit"))
        if bit >= count:
            stray.append(name)
        else:
            found[(bit, match.group("side"))].append(name)
    return found, stray


def single_tie(found, bit, side, where, findings):
    names = found.get((bit, side), [])
    label = "tie-low" if side == "lo" else "tie-high"
    if len(names) == 1:
        return names[0]
    findings.fail(f"the {label} of bit {bit} is missing{where}" if not names else
                  f"bit {bit} has {len(names)} {label} cells{where}: {', '.join(plain(name) for name in names)}")
    return None


class Netlist:
    """Drivers and inputs of every instance of a flat netlist or DEF, from the Liberty pin directions"""

    def __init__(self, design, cells, blocks):
        self.design = design
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = [[] for _ in self.design.names]
        for instance, pins in enumerate(self.design.pins):
            master = self.design.masters[instance]
            cell = cells.get(master)
            if cell is None:
                if master not in blocks:
                    raise AreaError(f"{master} of {self.design.names[instance]} is neither in the Liberty file "
                                    f"nor a macro in the LEF files")
                continue
            for pin, net in pins:
                direction = pin_direction(cell, pin)
                if direction in ("output", "inout"):
                    self.drivers[net].append(instance)
                if direction in ("input", "inout"):
                    self.loads[net].append(instance)
                    self.inputs[instance].append(net)
        self.by_plain = {plain(name): instance for instance, name in enumerate(self.design.names)}

    def pin_net(self, instance, pin):
        for name, net in self.design.pins[instance]:
            if name == pin:
                return net
        return None

    def cone(self, net):
        """Nets, stopping flops and tie cells behind a net through combinational cells; macros drive nothing here"""
        nets, stops, ties = set(), set(), set()
        pending = deque([net])
        while pending:
            net = pending.popleft()
            if net in nets:
                continue
            nets.add(net)
            for driver in self.drivers.get(net, ()):
                cell = self.cells[self.design.masters[driver]]
                if cell.sequential:
                    stops.add(driver)
                elif not self.inputs[driver]:
                    ties.add(driver)
                else:
                    pending.extend(self.inputs[driver])
        return nets, stops, ties


def main():
    parser = argparse.ArgumentParser(description="Check the metal revision ties in a final DEF and netlist.")
    parser.add_argument("def_file")
    parser.add_argument("netlist", nargs="?", help="flat netlist of the same layout, or else the DEF's own nets")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard-cell and macro LEF files")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file, for the pin directions")
    parser.add_argument("--bits", type=int, default=4, help="revision bits")
    parser.add_argument("--first-bit", type=int, default=28, help="STATUS bit of revision bit 0")
    parser.add_argument("--revision-pattern", default=REVISION_PATTERN,
                        help="expression of a tie's name, with groups bit and side (lo or hi)")
    parser.add_argument("--response-flop", default=RESPONSE_FLOP,
                        help="expression of the response read data flop, {bit} standing for the STATUS bit")
    parser.add_argument("--port-flop", default=PORT_FLOP,
                        help="expression of the port's read data flop, {bit} standing for the STATUS bit")
    parser.add_argument("--tie-low", default="sg13g2_tielo:L_LO", help="tie-low master and pin")
    parser.add_argument("--tie-high", default="sg13g2_tiehi:L_HI", help="tie-high master and pin")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--report", help="write the report here as well")
    arguments = parser.parse_args()

    findings = Findings(f"Metal revision in {arguments.def_file} and {arguments.netlist or 'its own nets'}")

    try:
        pattern = re.compile(arguments.revision_pattern)
        sides = {"lo": tuple(arguments.tie_low.split(":")), "hi": tuple(arguments.tie_high.split(":"))}
        if any(len(value) != 2 for value in sides.values()):
            raise CheckError("--tie-low and --tie-high take MASTER:PIN")
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        cells = {}
        read_liberty(arguments.liberty, cells, False)

        # Check the pairs in the DEF
        say(f"reading {arguments.def_file}")
        units, components, pins, nets = read_def(arguments.def_file)
        layout = Layout(units, components, pins, nets, masters)
        found, stray = find_ties(components, pattern, arguments.bits)
        for name in stray:
            findings.fail(f"{plain(name)} names a revision bit beyond the {arguments.bits} expected")
        findings.add("Tie pairs in the DEF")
        revision_nets = {}
        for bit in range(arguments.bits):
            placed = {}
            for side in ("lo", "hi"):
                name = single_tie(found, bit, side, "", findings)
                if name is None:
                    continue
                component, master = layout.master(name)
                if component.master != sides[side][0]:
                    findings.fail(f"{plain(name)} is a {component.master}, not a {sides[side][0]}")
                if component.status != "FIXED":
                    findings.fail(f"{plain(name)} is {component.status}, not FIXED")
                placed[side] = (name, layout.box(name), component.orient)
            if len(placed) < 2:
                continue
            (low_name, low_box, low_orient), (high_name, high_box, high_orient) = placed["lo"], placed["hi"]
            touching = low_box[2] == high_box[0] or high_box[2] == low_box[0]
            if low_box[1] != high_box[1] or low_orient != high_orient or not touching:
                findings.fail(f"the ties of bit {bit} do not abut in one row: tie-low at ({low_box[0] / units:.2f} "
                        f"{low_box[1] / units:.2f}) {low_orient}, tie-high at ({high_box[0] / units:.2f} "
                        f"{high_box[1] / units:.2f}) {high_orient}")
            net = layout.net_of.get((low_name, sides["lo"][1]))
            low_loads = [] if net is None else [entry for entry in nets[net].connections if entry[0] != low_name]
            if not low_loads:
                findings.fail(f"the tie-low of bit {bit} drives no load")
            else:
                revision_nets[bit] = plain(net)
            high_net = layout.net_of.get((high_name, sides["hi"][1]))
            high_loads = [] if high_net is None else [entry for entry in nets[high_net].connections
                                                      if entry[0] != high_name]
            if high_loads:
                findings.fail(f"the tie-high of bit {bit} drives {len(high_loads)} loads, and must drive none")
            findings.add(f"  bit {bit} (STATUS[{arguments.first_bit + bit}]): {plain(low_name)} and {plain(high_name)} "
                         f"at ({low_box[0] / units:.2f} {low_box[1] / units:.2f}) {low_orient}, "
                         f"net {plain(net) if net else '(none)'} with {len(low_loads)} loads, "
                         f"tie-high loads {len(high_loads)}")

        # Trace the read data cones in the netlist
        blocks = {name for name, master in masters.items() if (master.kind or "").startswith("BLOCK")}
        source = arguments.netlist or arguments.def_file
        say(f"reading the connections of {source}")
        netlist = Netlist(VerilogReader(source).read() if arguments.netlist else read_def_design(source), cells, blocks)
        design = netlist.design
        net_found, _ = find_ties(design.names, pattern, arguments.bits)
        wrapper_lows = {}
        for bit in range(arguments.bits):
            for side in ("lo", "hi"):
                name = single_tie(net_found, bit, side, " in the netlist", findings)
                if name is None:
                    continue
                instance = design.index[name]
                net = netlist.pin_net(instance, sides[side][1])
                if side == "lo":
                    wrapper_lows[bit] = instance
                    if net is None or plain(net) != revision_nets.get(bit, plain(net)):
                        findings.fail(f"the tie-low of bit {bit} drives {net} in the netlist and "
                                f"{revision_nets.get(bit)} in the DEF")
                    if net is not None:
                        revision_nets[bit] = plain(net)
                elif net is not None and netlist.loads.get(net):
                    findings.fail(f"the tie-high of bit {bit} drives {len(netlist.loads[net])} loads in the netlist")

        findings.add("")
        findings.add(f"Read data flops with their {arguments.data_pin} cones in the netlist")
        response_flops = {}
        for set_name, template in (("response", arguments.response_flop), ("port", arguments.port_flop)):
            for bit in range(arguments.bits):
                status_bit = arguments.first_bit + bit
                flop_pattern = re.compile(template.format(bit=status_bit))
                matched = [name for name in design.names if flop_pattern.fullmatch(plain(name))]
                if len(matched) != 1:
                    findings.fail(f"{len(matched)} {set_name} read data flops of STATUS[{status_bit}] match "
                            f"'{flop_pattern.pattern}'")
                    continue
                flop = design.index[matched[0]]
                data = netlist.pin_net(flop, arguments.data_pin)
                if data is None:
                    findings.fail(f"{plain(matched[0])} has no net on {arguments.data_pin}")
                    continue
                cone_nets, stops, ties = netlist.cone(data)
                cone_plain = {plain(net) for net in cone_nets}
                foreign = sorted(plain(design.names[tie]) for tie in ties if tie != wrapper_lows.get(bit))
                if foreign:
                    findings.fail(f"the cone of {plain(matched[0])} holds ties that are not bit {bit}'s: "
                                  f"{', '.join(foreign)}")
                if set_name == "response":
                    response_flops[bit] = flop
                    expected = revision_nets.get(bit)
                    if expected is None or expected not in cone_plain:
                        findings.fail(f"the cone of {plain(matched[0])} does not hold bit {bit}'s net "
                                f"({expected or 'none found'})")
                    others = [net for other, net in revision_nets.items() if other != bit and net in cone_plain]
                    if others:
                        findings.fail(f"the cone of {plain(matched[0])} holds other bits' nets: {', '.join(others)}")
                    found_text = f"holds {expected}" if expected in cone_plain else "misses the revision net"
                else:
                    source = response_flops.get(bit)
                    if source is None or source not in stops:
                        findings.fail(f"the cone of {plain(matched[0])} does not reach the response flop of "
                                f"STATUS[{status_bit}]")
                    others = [plain(design.names[flop]) for other, flop in response_flops.items()
                              if other != bit and flop in stops]
                    if others:
                        findings.fail(f"the cone of {plain(matched[0])} reaches other bits' response flops: "
                                f"{', '.join(others)}")
                    found_text = "reaches its response flop" if source in stops else "misses its response flop"
                findings.add(f"  {plain(matched[0])}: {len(cone_nets)} nets, {len(stops)} flops, "
                             f"{len(ties)} ties; {found_text}")
    except (CheckError, AreaError, OSError, ValueError, IndexError, KeyError, re.error) as error:
        findings.fail(f"cannot check: {error}")

    sys.exit(findings.finish("REVISION CHECK", arguments.report))


if __name__ == "__main__":
    main()
