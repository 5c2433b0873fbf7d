#!/usr/bin/env python3
# Hand-off views read back

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

NEAR = 0.006
CHECKS = {"max": "setup", "min": "hold"}
PORT = r"(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)"
NUMBER = r"-?[\d.]+(?:e-?\d+)?"
BLOCK_ROW = (rf"port\t(?P<port>\S+)\t(?P<side>max|min)\t(?P<slack>{NUMBER})\t(?P<kind>end|start)"
             rf"|from\t(?P<start>\S+)\t(?P<from_side>max|min)\t(?P<from_slack>{NUMBER})"
             rf"|worst\t(?P<worst_side>max|min)\t(?P<worst>{NUMBER})\t\d+"
             rf"|reference\t(?P<clock>\S+)\t\S+\t(?P<early>{NUMBER})\t(?P<late>{NUMBER})")
failures = []

def say(message):
    print(f"check-views: {message}", flush=True)

def check(passed, message):
    if not passed:
        failures.append(message)
        say(f"FAIL {message}")
    return passed

def need(found, message):
    if not found:
        raise RuntimeError(message)
    return found

def read(path):
    need(Path(path).is_file(), f"missing file {path}")
    return Path(path).read_text()

def larger(worst, value, where):
    return max(worst, (value, where), key=lambda item: abs(item[0]))

def close(values, expected):
    return len(values) == len(expected) and all(abs(a - b) < NEAR for a, b in zip(values, expected))

def bits(name, high, low):
    step = -1 if high and int(high) >= int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)] if high else [name]

def ports(declarations):
    return {bit: direction for direction, high, low, name in declarations for bit in bits(name, high, low)}

# Integration notes

def signals(cell):
    names = re.findall(r"``(\w+)(?:\[(\d+)(?::(\d+))?\])?``", cell)
    chains = re.search(r"chains? (\d+) to (\d+)", cell)
    if len(names) == 1 and not chains:
        return bits(*names[0])
    # Pairs bit by bit, given by their chains or by the first and the last pair
    ends = chains.groups() if chains else (names[0][1], names[-1][1])
    need(len(names) == (2 if chains else 4) and all(ends), f"integration notes: can't read the signals '{cell}'")
    return [f"{name}{bit[1:]}" for bit in bits("x", *ends) for name, _, _ in names[:2]]

def read_notes(path):
    lines = read(path).splitlines()
    text, edges, straps, title = defaultdict(str), defaultdict(list), {}, None
    for index, (line, following) in enumerate(zip(lines, lines[1:] + [""])):
        if line.strip() and re.fullmatch(r"([=-])\1+", following):
            title = line.strip()
        text[title] += " " + " ".join(line.split())

        # Pin rows of the edge tables, where a row of pairs may wrap after "to"
        row = re.fullmatch(r"(``.*?)\s{2,}(\d+)\s+(Metal\d)\s+([\d.]+)(?: to ([\d.]+))?", line.strip())
        if row and title.endswith(" edge"):
            names = signals(row[1] + (following if row[1].endswith("to") else ""))
            need(row[2] == str(len(names)) and (len(names) > 1) == bool(row[5]),
                 f"integration notes: row '{line.strip()}' disagrees with itself")
            edges[title.split()[0].lower()].append((names, row[3], float(row[4]), float(row[5] or row[4])))

        # Strap rows of the power table
        strap = re.fullmatch(r"``(\w+)``\s+(\d+)\s+([\d.]+) um\s+([\d.]+) um\s+([\d.]+) \+ ([\d.]+) k, k = (\d+) to (\d+)",
                             line.strip())
        if strap:
            centres = [float(strap[5]) + float(strap[6]) * k for k in range(int(strap[7]), int(strap[8]) + 1)]
            need(str(len(centres)) == strap[2] and strap[4] == strap[6], f"integration notes: strap row {strap[1]} disagrees")
            straps[strap[1]] = (float(strap[3]), centres)

    def stated(title, pattern):
        return need(re.search(pattern, text[title]), f"integration notes: section {title} does not say '{pattern}'")

    notes = {"size": tuple(float(value) for value in stated("Block", r"hard block of ([\d.]+) x ([\d.]+) um").groups()),
             "pin_count": int(stated("Pins", r"All (\d+) signal pins")[1]), "edges": {}, "straps": need(straps, "no straps"),
             "shape": [float(value) for value in stated("Pins", r"rectangle ([\d.]+) um wide that reaches ([\d.]+) um").groups()],
             "strap_direction_layer": stated("Power", r"supply pins are (vertical|horizontal) (\w+) straps").groups(),
             "obstructed": stated("Hand-off views", r"obstructions over the whole outline on (\w+) to (\w+)").groups(),
             "views": text["Hand-off views"]}
    for edge in ("west", "east", "south", "north"):
        title = f"{edge.capitalize()} edge"
        pitch = stated(title, r"nominal pitch (?:is|of) ([\d.]+) um(?: \(([\d.]+) or ([\d.]+) um on the tracks\))?")
        notes["edges"][edge] = {"rows": need(edges[edge], f"integration notes: no pins in {title}"), "nominal": float(pitch[1]),
                                "first": stated(title, r"Signals, (\w+) to")[1], "tracks": [float(v) for v in pitch.groups()[1:] if v]}
    return notes

# LEF abstract

def read_lef(path):
    macro, pin, shapes, layer = None, None, None, None
    skipped = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "SYMMETRY", "SITE", "SHAPE"}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words or words[0] in skipped or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "MACRO" and macro is None:
            macro = {"name": words[1], "pins": {}, "obs": [], "ORIGIN": "0 0"}
        elif words[0] == "PIN":
            pin = macro["pins"][words[1]] = {"DIRECTION": None, "USE": "SIGNAL", "shapes": []}
        elif words[0] in ("DIRECTION", "USE") and pin:
            pin[words[0]] = words[1]
        elif words[0] in ("PORT", "OBS"):
            shapes, layer = pin["shapes"] if words[0] == "PORT" else macro["obs"], None
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, tuple(float(value) for value in words[1:])))
        elif words[0] in ("SIZE", "ORIGIN", "CLASS") and macro and not pin:
            macro[words[0]] = " ".join(words[1:])
        elif words[0] == "END":
            pin = None if pin and words[1:] == [list(macro["pins"])[-1]] else pin
            shapes = None if len(words) == 1 else shapes
        else:
            raise RuntimeError(f"LEF line {number}: unparsed '{line.strip()}'")
    return need(macro, f"{path}: no MACRO")

def covers(rects, region, holes=()):
    # Test the centre of every cell of the grid that all the edges span
    cuts = [sorted({region[i], region[i + 2], *(rect[j] for rect in [*rects, *holes] for j in (i, i + 2)
                                                if region[i] < rect[j] < region[i + 2])}) for i in (0, 1)]
    centres = [[(a + b) / 2 for a, b in zip(axis, axis[1:])] for axis in cuts]
    return all(any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in [*rects, *holes]) for x in centres[0] for y in centres[1])

def check_lef(path, notes, rtl, tech_lef):
    say(f"reading LEF {path}")
    macro, (width, height) = read_lef(path), notes["size"]
    check(macro["name"] == "macroom_ecf" and macro.get("CLASS") == "BLOCK" and macro.get("SIZE") == f"{width:g} BY {height:g}"
          and close([float(value) for value in macro["ORIGIN"].split()], (0, 0)),
          f"LEF MACRO {macro['name']} CLASS {macro.get('CLASS')} SIZE {macro.get('SIZE')} ORIGIN {macro['ORIGIN']}")
    layers = re.findall(r"^LAYER (\w+)\s*$\s*TYPE\s+(ROUTING|CUT)\b(?:(?:(?!^END).)*?^\s*PITCH\s+([\d.]+))?",
                        read(tech_lef), re.M | re.S)
    names, pitches = [name for name, _, _ in need(layers, f"{tech_lef}: no layers")], {name: pitch for name, _, pitch in layers}
    say(f"LEF: MACRO {macro['name']}, CLASS {macro.get('CLASS')}, SIZE {macro.get('SIZE')}")

    # Signal pins on the edge, layer and position of the notes
    pins = {name: pin for name, pin in macro["pins"].items() if pin["USE"] == "SIGNAL"}
    check(set(pins) == set(rtl) and len(pins) == notes["pin_count"], f"LEF signal pins differ: {sorted(set(pins) ^ set(rtl))[:5]}")
    wrong = [name for name, pin in pins.items() if pin["DIRECTION"] != rtl.get(name, "").upper()]
    check(not wrong, f"LEF pins with another direction than in the RTL: {wrong[:5]}")
    documented, (pin_width, depth) = [], notes["shape"]
    for edge, data in notes["edges"].items():
        forward, previous = (1 if data["first"] in ("south", "west") else -1), None
        bounds = {"west": (0, depth), "east": (width - depth, width), "south": (0, depth), "north": (height - depth, height)}[edge]
        for row, layer, first, last in data["rows"]:
            documented += row
            shapes = [pins.get(name, {}).get("shapes", []) for name in row]
            if not check(all(len(found) == 1 for found in shapes), f"LEF lacks a pin of {row[0]} to {row[-1]} or has two shapes"):
                continue
            centres = []
            for name, [(shape_layer, (x1, y1, x2, y2))] in zip(row, shapes):
                along, across = ((y1, y2), (x1, x2)) if edge in ("west", "east") else ((x1, x2), (y1, y2))
                check(shape_layer == layer and close(across, bounds) and close([along[1] - along[0]], [pin_width]),
                      f"LEF pin {name} is {along[1] - along[0]:g} um wide on {shape_layer} from {across[0]:g} to {across[1]:g} "
                      f"across the {edge} edge, the notes give {pin_width:g} um on {layer} from {bounds[0]:g} to {bounds[1]:g}")
                centres.append((along[0] + along[1]) / 2)
            check(close([centres[0], centres[-1]], [first, last]) and (previous is None or (centres[0] - previous) * forward > 0),
                  f"LEF {row[0]} to {row[-1]} at {centres[0]:.3f} to {centres[-1]:.3f}, the notes give {first} to {last}")
            # Without track pitches in the notes, allow one routing pitch either way
            steps = [(after - before) * forward for before, after in zip(centres, centres[1:])]
            bad = [step for step in steps if not (any(abs(step - track) < NEAR for track in data["tracks"]) if data["tracks"]
                                                  else abs(step - data["nominal"]) < float(pitches[layer]))]
            check(not bad, f"LEF {row[0]} to {row[-1]} steps {bad[:3]} um on the {edge} edge")
            previous = centres[-1]
    check(sorted(documented) == sorted(rtl), "the notes' pin tables and the RTL name other ports")
    say(f"LEF: {len(documented)} signal pins checked for edge, layer, shape and position")

    # Supply straps from edge to edge
    supply, (direction, strap_layer) = [], notes["strap_direction_layer"]
    for net, (strap_width, centres) in notes["straps"].items():
        pin, half = macro["pins"].get(net, {"USE": None, "shapes": []}), strap_width / 2
        straps = [(c - half, 0, c + half, height) if direction == "vertical" else (0, c - half, width, c + half) for c in centres]
        shapes = [rect for layer, rect in pin["shapes"] if layer == strap_layer]
        inside = lambda rect: any(all(s[i] - NEAR < rect[i] and rect[i + 2] < s[i + 2] + NEAR for i in (0, 1)) for s in straps)
        missing = [strap for strap in straps if not any(close(rect, strap) for rect in shapes)]
        check(pin["USE"] in ("POWER", "GROUND") and len(shapes) == len(pin["shapes"]) and all(map(inside, shapes)) and not missing,
              f"LEF {net} is no supply pin, has shapes off its {strap_layer} straps, or lacks the straps {missing[:3]}")
        supply += shapes
        say(f"LEF: {net} has {len(straps) - len(missing)} of {len(straps)} {strap_layer} straps, edge to edge")

    # Obstructions on the block's layers, and nothing above them
    low, high = names.index(notes["obstructed"][0]), names.index(notes["obstructed"][1])
    obstructions, outline = defaultdict(list), (0, 0, width, height)
    for layer, rect in macro["obs"]:
        obstructions[layer].append(rect)
    for index, (name, kind, _) in enumerate(layers[low:high + 1], low):
        # A cut layer may stay open where the metals on both sides are closed
        check(covers(obstructions[name], outline, supply if name == strap_layer else ()) or (
            kind == "CUT" and all(covers(obstructions[names[i]], outline) for i in (index - 1, index + 1))),
            f"LEF obstructions leave part of {name} open")
    above = {layer for layer, _ in macro["obs"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
             if layer not in names[:high + 1]} | (set(obstructions) - set(names[low:high + 1]))
    check(not above, f"LEF has shapes or obstructions on {sorted(above)}")
    say(f"LEF: obstructions over {names[low]} to {names[high]}, nothing on {', '.join(names[high + 1:])}")

# Liberty model

def check_liberty(path, corner, notes, rtl, budgets):
    say(f"reading Liberty {path}")
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    need(text.count("{") == text.count("}"), f"{path}: braces do not balance")
    library = need(re.match(r'\s*library\s*\(\s*"?(\w+)"?\s*\)', text), f"{path}: no library group")[1]
    expected = need(re.search(rf"``{re.escape(Path(path).name)}``[^`]*\(([\d.]+) V, (-?[\d.]+) C\), library ``(\w+)``",
                              notes["views"]), f"integration notes: Hand-off views gives no corner of {Path(path).name}")
    nominal = [float(re.search(rf"{name}\s*:\s*(-?[\d.]+)", text)[1]) for name in ("nom_voltage", "nom_temperature")]
    check(library == expected[3] and nominal == [float(expected[1]), float(expected[2])],
          f"{corner} Liberty is {library} at {nominal}, the notes give {expected.groups()}")
    cells, supplies = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text), set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    need(cells == ["macroom_ecf"], f"{path}: cells {cells}")
    check(supplies == set(notes["straps"]), f"{corner} Liberty supplies {sorted(supplies)}")
    templates = dict(re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]+)"', text))
    numbers = lambda series: [float(value) for value in re.sub(r'[\s\\"]', "", series).split(",")]

    # Ports, directions, the clocks of their arcs and the clock tree paths
    parts = re.split(r'\b(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text)
    pins, bus_direction = {}, None
    for kind, name, body in zip(parts[1::3], parts[2::3], parts[3::3]):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if kind == "bus":
            bus_direction = direction and direction[1]
            continue
        pin = pins[name] = {"direction": direction[1] if direction else bus_direction, "related": set(), "tree": {},
                            "clock": bool(re.search(r"\bclock\s*:\s*true", body.split("timing")[0]))}
        for arc in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related, arc_type = re.search(r'related_pin\s*:\s*"?(\w+)', arc), re.search(r"timing_type\s*:\s*(\w+)", arc)
            if arc_type and arc_type[1].endswith("clock_tree_path"):
                table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*)?'
                                  r'values\s*\((.*?)\)\s*;', arc, re.S)
                pin["tree"][arc_type[1][:3]] = (numbers(table[2] or templates[table[1]]), numbers(table[3]))
            else:
                pin["related"].add(need(related, f"{path}: pin {name} has a timing group without related_pin")[1])
    check(set(pins) == set(rtl), f"{corner} Liberty ports differ from the RTL: missing {sorted(set(rtl) - set(pins))[:8]}, "
                                 f"extra {sorted(set(pins) - set(rtl))[:8]}")
    clocks, counted, listed = {name for name, pin in pins.items() if pin["clock"]}, 0, []
    for name, pin in sorted(pins.items()):
        check(pin["direction"] == rtl.get(name), f"{corner} Liberty port {name} is {pin['direction']}, RTL {rtl.get(name)}")
        if name in clocks:
            check(pin["related"] <= {name} and set(pin["tree"]) == {"min", "max"}, f"{corner} Liberty clock {name} has other arcs")
        elif name in budgets["case"] | budgets["bounded"]:
            check(name in budgets["bounded"] or not pin["related"], f"{corner} Liberty {name} is held by case analysis but has arcs")
            listed.append(f"{name} ({', '.join(sorted(pin['related'])) or 'no arcs'})")
        else:
            counted += check(pin["related"] == budgets["clock"].get(name), f"{corner} Liberty relates {name} to "
                             f"{sorted(pin['related'])}, its budget is on {sorted(budgets['clock'].get(name, []))}")
    say(f"{corner} Liberty: library {library}, {len(pins)} ports, {counted} related to the clock of their budget, "
        f"clocks {', '.join(sorted(clocks))}, held or bounded {', '.join(listed)}")
    return {name: pins[name]["tree"] for name in clocks}

# Sign-off run

def read_signoff(folder, corner):
    path = folder / "timing" / "func" / corner / "sta.tsv"
    say(f"reading sign-off timing {path}")
    data = {"reference": {}, "reference_pin": {}, "worst": {}, "sink": defaultdict(list), "uncertainty": {}, "derate": {},
            "ports": {}, "end": False,
            "budgets": {"clock": defaultdict(set), "case": set(), "bounded": set()}, "slacks": defaultdict(dict)}
    budgets, paths = data["budgets"], {}
    for number, line in enumerate(read(path).splitlines(), 1):
        kind, *fields = line.split("\t")
        command = fields[0] if kind == "sdc" else None
        try:
            if kind == "slack":
                side, _, is_port, slack, end, start = fields[:6]
                paths[side, end, start] = min(paths.get((side, end, start), (1e9,)), (float(slack), is_port == "1"))
            elif kind == "reference":
                data["reference"][fields[0]] = float(fields[2])
                data["reference_pin"][fields[0]] = fields[1]
            elif kind == "worst":
                data["worst"][fields[0]] = float(fields[1])
            elif kind == "sink":
                data["sink"][fields[0]].append(float(fields[2]))
            elif kind == "port":
                data["ports"][fields[0]] = fields[1]
            elif kind == "end":
                data["end"] = True
            elif command in ("set_input_delay", "set_output_delay"):
                for port in fields[-1].split():
                    budgets["clock"][port.removeprefix("ports:")].add(fields[3].removeprefix("clocks:"))
            elif command == "set_case_analysis":
                budgets["case"].add(fields[2].removeprefix("ports:"))
            elif command == "set_max_delay" and "ports:" in fields[fields.index("-from") + 1]:
                budgets["bounded"].update(name.removeprefix("ports:") for name in fields[fields.index("-from") + 1].split())
            elif command == "set_clock_uncertainty":
                data["uncertainty"][f"{fields[3]},{fields[1][1:]}"] = float(fields[2])
            elif command == "set_timing_derate":
                data["derate"][fields[1][1:]] = float(need(len(fields) == 3 and fields[2], f"{path}: derate by type"))
        except (ValueError, IndexError):
            raise RuntimeError(f"{path} line {number}: unparsed {kind} row")
    for name in ("end", "ports", "reference", "uncertainty", "worst"):
        need(data[name], f"{path}: no {name} row")
    need(paths and budgets["clock"], f"{path}: no slack or port budget rows")

    # Worst slack of each port, as the end of an output path or the start of an input path
    for (side, end, start), (slack, is_port) in paths.items():
        for port, kind in ((end, "end"), (start, "start")):
            if port in data["ports"] and (kind == "start" or is_port) and slack < data["slacks"][port].get(side, (1e9,))[0]:
                data["slacks"][port][side] = (slack, kind)
    return data

# Model in a small top, timed in sta

def run_top(corner, liberty, work, signoff, reference, timeout):
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    environment = {"VIEWS_CORNER": corner, "VIEWS_LIBERTY": " ".join(str(Path(path).resolve()) for path in liberty),
                   "VIEWS_WORK": str(work.resolve()), "VIEWS_SLACKS": str((folder / "slacks.tsv").resolve()),
                   "VIEWS_REFERENCE": " ".join(f"{clock} {value}" for clock, value in reference.items()),
                   "VIEWS_UNCERTAINTY": " ".join(f"{key} {value}" for key, value in signoff["uncertainty"].items()),
                   "VIEWS_DERATE": f"{signoff['derate'].get('early', 1)} {signoff['derate'].get('late', 1)}"}
    say(f"timing the top at the {corner} corner in sta, log {folder / 'sta.log'}")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(Path(__file__).with_name("views_top.tcl"))], text=True,
                                env={**os.environ, **environment}, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"sta at the {corner} corner: {error}")
    (folder / "sta.log").write_text(result.stdout)
    need(f"views top: done at the {corner} corner" in result.stdout,
         f"sta at the {corner} corner did not finish (exit {result.returncode}), see {folder / 'sta.log'}")
    slacks, clock_pins = defaultdict(dict), {}
    for number, line in enumerate(read(folder / "slacks.tsv").splitlines(), 1):
        row = need(re.fullmatch(r"(slack|clock_pin)\t(\S+)\t(\S+)\t(-?[\d.]+(?:e-?\d+)?)", line), f"slacks.tsv line {number}: '{line}'")
        if row[1] == "slack":
            slacks[row[2]][row[3]] = min(float(row[4]), slacks[row[2]].get(row[3], 1e9))
        else:
            clock_pins[row[2]] = (float(row[3]), float(row[4]))
    return slacks, clock_pins

# Routed block timed in sta

def run_block(corner, label, top, netlist, liberty, sdc, spef, signoff, work, timeout):
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    slacks, log = folder / f"block_{label}.tsv", folder / f"block_{label}.log"
    environment = {"BLOCK_CORNER": corner, "BLOCK_LIBERTY": " ".join(str(Path(path).resolve()) for path in liberty),
                   "BLOCK_NETLIST": str(Path(netlist).resolve()), "BLOCK_DESIGN": top, "BLOCK_SDC": str(sdc),
                   "BLOCK_SPEF": str(Path(spef).resolve()), "BLOCK_SLACKS": str(slacks.resolve()),
                   "BLOCK_REFERENCE_PINS": " ".join(f"{clock} {{{pin}}}" for clock, pin in signoff["reference_pin"].items())}
    for path in (netlist, sdc, spef, *liberty):
        need(Path(path).is_file(), f"missing file {path}")
    say(f"timing the block at the {corner} corner on {spef} in sta, log {log}")
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", str(Path(__file__).with_name("block_timing.tcl"))],
                                text=True, env={**os.environ, **environment}, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"block timing at the {corner} corner: {error}")
    log.write_text(result.stdout)
    need(f"block timing: done at the {corner} corner" in result.stdout and result.returncode == 0,
         f"block timing at the {corner} corner did not finish (exit {result.returncode}), see {log}")
    open_outputs = set(re.findall(r"^block timing: open output (\S+)$", result.stdout, re.M))
    found = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", result.stdout, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", result.stdout, re.M)
    need(found is not None and partial is not None, f"block timing at the {corner} corner: no annotation report, see {log}")
    unannotated = found.group(2).split()
    need(len(unannotated) == int(found.group(1)), f"block timing at the {corner} corner: annotation report cut short, see {log}")
    wired = [pin for pin in unannotated if pin not in open_outputs]
    need(not wired and partial.group(1) == "0",
         f"block timing at the {corner} corner: nets without parasitics ({len(wired)}, such as {wired[:2]}; "
         f"{partial.group(1)} partly), see {log}")
    if unannotated:
        say(f"{len(unannotated)} unannotated drivers at the {corner} corner, all open outputs that drive nothing")
    block = {"port": defaultdict(dict), "from": defaultdict(dict), "worst": {}, "reference": {}}
    for index, line in enumerate(read(slacks).splitlines(), 1):
        row = need(re.fullmatch(BLOCK_ROW, line), f"{slacks} line {index}: '{line}'")
        if row["port"]:
            block["port"][row["port"]][row["side"]] = (float(row["slack"]), row["kind"])
        elif row["start"]:
            earlier = block["from"][row["start"]].get(row["from_side"], 1e9)
            block["from"][row["start"]][row["from_side"]] = min(float(row["from_slack"]), earlier)
        elif row["worst_side"]:
            block["worst"][row["worst_side"]] = float(row["worst"])
        else:
            block["reference"][row["clock"]] = (float(row["early"]), float(row["late"]))
    need(set(block["worst"]) == set(CHECKS) and set(block["reference"]) == set(signoff["reference_pin"]),
         f"{slacks} lacks the worst slacks or a reference arrival")
    # Take the reference back to sign-off's form, the arrival without derates
    early, late = (signoff["derate"].get(side, 1) for side in ("early", "late"))
    for clock, (low, high) in block["reference"].items():
        need(abs(low / early - high / late) < 0.001, f"{slacks}: the reference arrival of {clock} is not derated as sign-off's")
    block["reference"] = {clock: high / late for clock, (low, high) in block["reference"].items()}
    return block

def validate(corner, signoff, block, tolerance):
    # Block timing on sign-off's own parasitics must repeat sign-off's figures
    worst = (0.0, "nothing")
    for port, sides in sorted(signoff["slacks"].items()):
        for side, (slack, _) in sides.items():
            if check(side in block["port"][port], f"{corner} validation: port {port} {CHECKS[side]} is not timed in the block"):
                worst = larger(worst, block["port"][port][side][0] - slack, f"port {port} {CHECKS[side]}")
    for port, sides in sorted(block["port"].items()):
        for side in sides:
            check(side in signoff["slacks"][port],
                  f"{corner} validation: port {port} {CHECKS[side]} is timed in the block, not at sign-off")
    for side, name in CHECKS.items():
        worst = larger(worst, block["worst"][side] - signoff["worst"][side], f"worst {name} slack")
    for clock, arrival in block["reference"].items():
        worst = larger(worst, arrival - signoff["reference"][clock], f"reference arrival of {clock}")
    say(f"{corner} validation: block on sign-off's parasitics against sign-off, worst setup {block['worst']['max']:.4f} ns "
        f"(sign-off {signoff['worst']['max']:.4f}), hold {block['worst']['min']:.4f} ns (sign-off {signoff['worst']['min']:.4f}), "
        f"largest difference {worst[0] * 1000:+.1f} ps at {worst[1]}, tolerance {tolerance * 1000:g} ps")
    check(abs(worst[0]) <= tolerance,
          f"{corner} validation: block timing differs from sign-off by {worst[0] * 1000:+.1f} ps at {worst[1]}")

def interpolate(axis, values, at):
    index = min(max(sum(value < at for value in axis), 1), len(axis) - 1)
    return values[index - 1] + (values[index] - values[index - 1]) * (at - axis[index - 1]) / (axis[index] - axis[index - 1])

def compare(corner, rtl, signoff, model, clock_pins, trees, block_views, block_signoff, tolerance):
    # The pin arrival plus the model's clock tree paths must bracket sign-off's reference arrival
    for clock, tree in sorted(trees.items()):
        arrival, slew = need(clock_pins.get(clock), f"sta gave no arrival at the clock pin {clock}")
        low, high = (arrival + interpolate(*tree[side], slew) for side in ("min", "max"))
        reference, sinks = signoff["reference"][clock], need(signoff["sink"][clock], f"sign-off lists no registers of {clock}")
        say(f"{corner} {clock}: model registers {low:.3f} to {high:.3f} ns ({arrival * 1000:.0f} ps to the pin, "
            f"{slew * 1000:.0f} ps slew), sign-off registers {min(sinks):.3f} to {max(sinks):.3f} ns, budgets from {reference:.3f} ns")
        check(low - tolerance <= reference <= high + tolerance, f"{corner} {clock}: sign-off's reference arrival "
                                                                f"{reference:.3f} ns is outside the model's {low:.3f} to {high:.3f} ns")

    # Worst slack of each port group, then of each port. An endpoint keeps only
    # its worst path, so a figure of an input by that rule is an upper bound, and
    # there an input fails only where the model is better. Beside sign-off, the
    # block is timed on the views' own parasitics and on sign-off's, and their
    # difference is the part of a port's slack that the extraction moves.
    budgets, groups, rows = signoff["budgets"], defaultdict(list), []
    for port, clocks in budgets["clock"].items():
        if port not in budgets["bounded"]:
            direction = "in" if rtl[port] == "input" else "out"
            groups[f"{port.split('_')[0]}_* {direction} on {' and '.join(sorted(clocks))}"].append(port)
    figures = {"own": (0.0, None), "extraction": (0.0, None), "remainder": (0.0, None), "listed": 0}

    def bound(value, kind):
        return max(value, 0) if kind == "start" else value

    def timed(block, port, side):
        return block["from"][port].get(side) if rtl[port] == "input" else block["port"][port].get(side, (None,))[0]

    say(f"{corner} corner, worst slack of each port group (ns), tolerance {tolerance * 1000:g} ps")
    print(f"  {'port group':26s} {'check':6s} {'model':>9s} {'sign-off':>9s} {'difference':>11s} {'extraction':>11s}")
    for name, members in sorted(groups.items()):
        kind = "start" if rtl[members[0]] == "input" else "end"
        for side, check_name in CHECKS.items():
            ours = min(((model[port][side], port) for port in members if side in model[port]), default=None)
            theirs = min(((signoff["slacks"][port][side][0], port) for port in members if side in signoff["slacks"][port]),
                         default=None)
            if check(bool(ours) == bool(theirs), f"{corner} {name} {check_name}: timed by one side only") and ours:
                moved = [min((timed(block, port, side) for port in members if timed(block, port, side) is not None), default=None)
                         for block in (block_views, block_signoff)]
                if not check(None not in moved, f"{corner} {name} {check_name}: not timed in the block"):
                    continue
                difference, extraction = ours[0] - theirs[0], moved[0] - moved[1]
                rows.append((name, check_name, ours[0], theirs[0]))
                print(f"  {name:26s} {check_name:6s} {ours[0]:9.3f} {theirs[0]:9.3f} {difference * 1000:+8.0f} ps "
                      f"{extraction * 1000:+8.0f} ps")
                check(abs(bound(difference, kind)) <= tolerance or abs(bound(difference - extraction, kind)) <= tolerance,
                      f"{corner} {name} {check_name}: model {ours[0]:.3f} ns at {ours[1]}, sign-off {theirs[0]:.3f} ns at "
                      f"{theirs[1]}, extraction difference {extraction * 1000:+.0f} ps")

        # Each port against the block on the views' parasitics, and then
        # against sign-off. An input is timed from itself in the block.
        for port in members:
            for side in sorted(set(model[port]) | set(signoff["slacks"][port])):
                label = f"{corner} port {port} {CHECKS[side]}"
                on_views, on_signoff = timed(block_views, port, side), timed(block_signoff, port, side)
                if not (check(side in model[port], f"{label}: timed at sign-off, not in the model")
                        and check(None not in (on_views, on_signoff), f"{label}: timed in the model, not in the block")):
                    continue
                error = model[port][side] - on_views
                figures["own"] = larger(figures["own"], error, f"{port} {CHECKS[side]}")
                check(abs(error) <= tolerance,
                      f"{label}: model {model[port][side]:.3f} ns, block on the views' parasitics {on_views:.3f} ns")
                if side not in signoff["slacks"][port]:
                    continue
                (slack, kind), extraction = signoff["slacks"][port][side], on_views - on_signoff
                difference = model[port][side] - slack
                figures["extraction"] = larger(figures["extraction"], extraction, f"{port} {CHECKS[side]}")
                if abs(bound(difference, kind)) <= tolerance:
                    continue
                remainder = bound(difference - extraction, kind)
                figures["remainder"] = larger(figures["remainder"], remainder, f"{port} {CHECKS[side]}")
                if check(abs(remainder) <= tolerance,
                         f"{label}: model differs from sign-off by {difference * 1000:+.0f} ps, of which the extraction "
                         f"explains {extraction * 1000:+.0f} ps"):
                    figures["listed"] += 1
                    say(f"{label}: model differs from sign-off by {difference * 1000:+.0f} ps, "
                        f"extraction difference {extraction * 1000:+.0f} ps (listed)")
    for port in sorted(budgets["bounded"]):
        for side, slack in model[port].items():
            theirs = signoff["slacks"][port].get(side)
            say(f"{corner} {port} {CHECKS[side]}, bounded by set_max_delay, not compared: model {slack:.3f} ns, "
                f"sign-off {f'{theirs[0]:.3f} ns' if theirs else 'untimed'}")
    say(f"{corner} corner: model against the block on the views' parasitics, largest difference "
        f"{figures['own'][0] * 1000:+.1f} ps at {figures['own'][1]}; largest extraction difference "
        f"{figures['extraction'][0] * 1000:+.1f} ps at {figures['extraction'][1]}; {figures['listed']} port checks over "
        f"{tolerance * 1000:g} ps from sign-off listed as extraction differences" +
        (f", largest remainder {figures['remainder'][0] * 1000:+.1f} ps at {figures['remainder'][1]}"
         if figures["remainder"][1] else ""))
    return rows

def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views against the notes, the RTL and sign-off")
    parser.add_argument("views", type=Path)
    parser.add_argument("signoff", type=Path)
    for option, default in (("--rtl", "rtl/macroom_ecf.sv"), ("--notes", "doc/integration.rst"), ("--tech-lef", None),
                            ("--sdc", "constraints/func.sdc"), ("--work", "build/views_check"), ("--tolerance-ps", "20"),
                            ("--timeout", "900")):
        parser.add_argument(option, default=default, required=default is None)
    parser.add_argument("--validation-ps", default="5")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("VIEW", "SIGNOFF", "CELLS"))
    parser.add_argument("--block-liberty", nargs="+", action="append", required=True, metavar=("VIEW", "LIBERTY"))
    args = parser.parse_args()
    views, signoff_folder, work, tolerance = args.views, args.signoff, Path(args.work), float(args.tolerance_ps) / 1000
    block_liberty = {corner: files for corner, *files in args.block_liberty}
    work.mkdir(parents=True, exist_ok=True)
    try:
        # RTL top, views present, and the layout that sign-off judged
        header = need(re.search(r"\bmodule\s+(\w+)\s*(?:import[^;]*;\s*)?\((.*?)\)\s*;",
                                re.sub(r"//[^\n]*", "", read(args.rtl)), re.S), f"{args.rtl}: no ANSI module header")
        top, declarations = header[1], re.findall(PORT, header[2])
        need(len(declarations) == header[2].count(",") + 1, f"{args.rtl}: a port declaration is not read")
        rtl = ports(declarations)
        say(f"RTL {args.rtl}: module {top}, {len(rtl)} signal ports")
        files = {suffix: views / f"{top}{suffix}" for suffix in [".lef", ".v", ".spef", ".sdc", ".gds"] +
                 [f"_{corner}{kind}" for corner, _, _ in args.corner for kind in (".lib", ".spef")]}
        for path in files.values():
            need(path.is_file() and path.stat().st_size, f"missing view {path}")
        report = json.loads(read(signoff_folder / "report.json"))
        need(all(key in report for key in ("verdict", "inputs", "checks", "figures")) and "slack" in report["checks"],
             f"{signoff_folder / 'report.json'} lacks a section or the slack check")
        layouts = [name for name in report["inputs"] if name.endswith(".gds")]
        need(len(layouts) == 1, f"sign-off inputs name {len(layouts)} GDS files")
        check(hashlib.sha256(files[".gds"].read_bytes()).hexdigest() == report["inputs"][layouts[0]],
              f"the views' GDS is not {layouts[0]}, which sign-off judged")
        say(f"sign-off {signoff_folder}: verdict {report['verdict']}, slack {report['checks']['slack']['status']}, "
            f"GDS {layouts[0]} compared by SHA-256")

        # Netlist and parasitics of the views
        check(ports(re.findall(rf"^\s*{PORT}\s*;", read(files[".v"]), re.M)) == rtl, "the views' netlist ports differ from the RTL's")
        for suffix in [suffix for suffix in files if suffix.endswith(".spef")]:
            with open(files[suffix]) as spef:
                check(re.match(rf'\*SPEF .*\n\*DESIGN "{top}"', spef.read(200)), f"{files[suffix]} has no SPEF header of {top}")
        say(f"views: netlist has the RTL's ports, {sum(suffix.endswith('.spef') for suffix in files)} SPEF headers read")

        # Abstract against the integration notes
        notes = read_notes(args.notes)
        die = (report["figures"].get("die_width_um"), report["figures"].get("die_height_um"))
        check(die == notes["size"], f"sign-off measured a die of {die}, the notes give {notes['size']}")
        check_lef(files[".lef"], notes, rtl, args.tech_lef)

        # Wrapper and constraints of the top, without the sign-off helper and
        # the derates, which the model's arcs already carry
        wrapped = [(direction, f"[{high}:{low}] " if high else "", name) for direction, high, low, name in declarations]
        (work / "views_top.v").write_text(
            "module views_top (\n" + ",\n".join(f"  {d} {r}{n}" for d, r, n in wrapped) + "\n);\n  macroom_ecf u_block (\n" +
            ",\n".join(f"    .{n}({n})" for _, _, n in wrapped) + "\n  );\nendmodule\n")
        sdc = read(args.sdc).splitlines()
        kept = [line for line in sdc if not re.match(r"\s*(source\s+\S*sdc\.tcl$|set_timing_derate\b)", line)]
        need(len(sdc) - len(kept) == 1 + sum("set_timing_derate" in line for line in sdc) and "at_mean_arrival" in "".join(kept),
             f"{args.sdc}: the budgets no longer count from the sign-off helper's at_mean_arrival")
        (work / "views_top.sdc").write_text("\n".join(kept) + "\n")

        # Each corner on its own
        results, sdc_view = {}, read(files[".sdc"])
        for corner, signoff_corner, cells in args.corner:
            signoff = read_signoff(signoff_folder, signoff_corner)
            check(signoff["ports"] == rtl, f"sign-off at {signoff_corner} has other ports than the RTL")
            trees = check_liberty(files[f"_{corner}.lib"], corner, notes, rtl, signoff["budgets"])
            for clock in trees:
                check(f"set_propagated_clock [get_clocks {{{clock}}}]" in sdc_view, f"the views' SDC does not propagate {clock}")

            # The block on sign-off's parasitics first, to show that it times as sign-off does
            liberty = need(block_liberty.get(corner), f"no --block-liberty for the {corner} corner")
            sdc_block = signoff_folder / "timing" / "func" / signoff_corner / "effective.sdc"
            timing = {label: run_block(corner, label, top, files[".v"], liberty, sdc_block, spef, signoff, work, int(args.timeout))
                      for label, spef in (("signoff", signoff_folder / "parasitics" / f"{signoff_corner}.spef"),
                                          ("views", files[f"_{corner}.spef"]))}
            validate(corner, signoff, timing["signoff"], float(args.validation_ps) / 1000)

            # The model's budgets count from the reference arrival that the
            # block has on the same parasitics, since the extraction moves it too
            on_views = timing["views"]
            arrivals = [f"{clock} {arrival:.3f} ns (sign-off {signoff['reference'][clock]:.3f})"
                        for clock, arrival in on_views["reference"].items()]
            say(f"{corner} block on the views' parasitics: worst setup {on_views['worst']['max']:.4f} ns, hold "
                f"{on_views['worst']['min']:.4f} ns, reference arrivals {', '.join(arrivals)}")
            model, clock_pins = run_top(corner, [cells, files[f"_{corner}.lib"]], work, signoff, on_views["reference"],
                                        int(args.timeout))
            results[corner] = compare(corner, rtl, signoff, model, clock_pins, trees, on_views, timing["signoff"], tolerance)
            check(len(results[corner]) == len(results[args.corner[0][0]]), f"the {corner} corner times other port groups")
    except Exception as error:
        failures.append(str(error))
        say(f"FAIL {'' if type(error) is RuntimeError else type(error).__name__ + ': '}{error}")
    say(f"{len(failures)} failures")
    print("VIEWS CHECK FAIL" if failures else "VIEWS CHECK PASS")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
