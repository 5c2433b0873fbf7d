#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from outline import add_area_options, area_from_options, derive

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"

# Tcl that prints every setting as name, then value, one line each
DUMP_SETTINGS = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {$name in {argv argv0 argc env tcl_interactive tcl_version tcl_patchLevel tcl_library
                tcl_pkgPath auto_path errorCode errorInfo tcl_platform}} {
    continue
  }
  if {[array exists $name]} {
    puts $name
    puts [string map {"\n" " "} [array get $name]]
  } else {
    puts $name
    puts [string map {"\n" " "} [set $name]]
  }
}
"""

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

# Release 2.0's die and core, which releases 2.1 and 2.2 keep with its abstract
HELD_DIE = (0.0, 0.0, 2006.0, 1253.0)
HELD_CORE = (20.0, 20.0, 1986.0, 1233.0)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {message}")
        if not ok:
            self.failures += 1
        return ok

    def note(self, message):
        print(f"     {message}")


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=DUMP_SETTINGS,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    lines = result.stdout.split("\n")
    return {lines[i]: lines[i + 1] for i in range(0, len(lines) - 1, 2)}


def read_lef(paths):
    """Master sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    """Yield (section, statement) for each statement of the sections that are read."""
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    section = None
    buffer = []
    for line in text.splitlines():
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if words and words[0] in wanted:
                section = words[0]
            continue
        if stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(buffer)
            buffer = []


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": set(), "straps": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, nx, ny, sx / units, sy / units))

    for section, statement in sections(text):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*);", statement)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            design["components"][unescape(name)] = {
                "halo": tuple(int(v) / units for v in halo.groups()) if halo else None,
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)(.*);", statement)
            if not match:
                continue
            name, net, rest = match.groups()
            layers = re.findall(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            direction = re.search(r"\+ DIRECTION (\S+)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            entry = design["pins"].setdefault(unescape(name), {
                "net": unescape(net), "layers": set(), "xy": None,
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL"})
            entry["layers"].update(layers)
            if place and entry["xy"] is None:
                entry["xy"] = (int(place.group(1)) / units, int(place.group(2)) / units)
        elif section == "NETS":
            match = re.match(r"- (\S+)(.*);", statement)
            if not match:
                continue
            name, rest = match.groups()
            connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
                design["signal_layers"].add(layer)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+)", statement):
                design["special_layers"].add(layer)
            net = statement.split()[1] if statement.startswith("-") else ""
            for layer, width, x0, x1 in re.findall(
                    r"(?:ROUTED|NEW|FIXED) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+|\*) -?\d+|\* \)", statement):
                if x1 == "*" or x1 == x0:
                    design["straps"].append((net, layer, int(x0) / units, int(width) / units))
    return design


def snap(box, settings):
    llx, lly, urx, ury = box
    site, row = float(settings["site_width"]), float(settings["row_height"])
    x0 = math.ceil(llx / site - 1e-6) * site
    y0 = math.ceil(lly / row - 1e-6) * row
    x1 = x0 + math.floor((urx - x0) / site + 1e-6) * site
    y1 = y0 + math.floor((ury - y0) / row + 1e-6) * row
    return x0, y0, x1, y1


def snapped_core(settings):
    return snap([float(v) for v in tcl_list(settings["core_area"])], settings)


def close(a, b, tolerance=0.006):
    return abs(a - b) <= tolerance


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=SETTINGS)
    parser.add_argument("--unstitched", action="store_true",
                        help="scan chains may be unstitched: check the flop swap, and the chains only if stitched")
    add_area_options(parser)
    args = parser.parse_args()
    if not args.def_file.exists():
        sys.exit(f"check_floorplan: no such DEF {args.def_file}")
    try:
        cell_area = area_from_options(args)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read the area: {error}")

    report = Report()
    print(f"check_floorplan: reading {args.settings}")
    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + tcl_list(settings["macro_lefs"])
    masters = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]
    pins = design["pins"]

    check_outline(report, settings, design, masters, cell_area)
    macros = check_macros(report, settings, design, masters)
    check_keepouts(report, settings, design, masters, macros)
    check_utilization(report, settings, design, masters)
    report_channels(report, settings, design, masters, macros)
    check_pins(report, settings, design, macros)
    check_layers(report, settings, design)
    check_scan(report, settings, design, masters, args.unstitched)

    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


def check_outline(report, settings, design, masters, cell_area):
    die = [float(v) for v in tcl_list(settings["die_area"])]
    core = [float(v) for v in tcl_list(settings["core_area"])]

    # Hold the settings and the DEF to release 2.0's outline
    report.check(len(die) == 4 and all(close(a, b) for a, b in zip(die, HELD_DIE)),
                 f"settings' die {die} is release 2.0's {list(HELD_DIE)}")
    report.check(len(core) == 4 and all(close(a, b) for a, b in zip(core, HELD_CORE)),
                 f"settings' core {core} is release 2.0's {list(HELD_CORE)}")
    report.check(all(close(a, b) for a, b in zip(design["die"], HELD_DIE)),
                 f"DEF die {design['die']} is release 2.0's")
    held_rows = snap(HELD_CORE, settings)
    height = float(settings["row_height"])
    rows = design["rows"]
    found = (min((x for x, *_ in rows), default=0.0), min((y for _, y, *_ in rows), default=0.0),
             max((x + nx * sx for x, _, nx, _, sx, _ in rows), default=0.0),
             max((y + height for _, y, *_ in rows), default=0.0))
    report.check(bool(rows) and all(close(a, b) for a, b in zip(found, held_rows)),
                 f"DEF rows span {[round(v, 3) for v in found]}, release 2.0's core on the site grid "
                 f"{[round(v, 3) for v in held_rows]}")

    # Report this netlist's starting utilization in the held core
    setting_area = float(settings["outline_cell_area"])
    if cell_area is None:
        cell_area = setting_area
        report.note(f"no area given, so the settings' {setting_area:,.1f} um2 of release 2.0 is taken")
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"].values()
                     if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK")
    core_area = (HELD_CORE[2] - HELD_CORE[0]) * (HELD_CORE[3] - HELD_CORE[1])
    report.note(f"starting utilization {100 * (cell_area + macro_area) / core_area:.2f}%: {cell_area:,.1f} um2 of "
                f"cells after scan replacement and {macro_area:,.0f} um2 of macros in {core_area:,.0f} um2 of core")
    derived_die, _, _ = derive(cell_area, macro_area)
    if not all(close(a, b) for a, b in zip(derived_die, HELD_DIE)):
        report.note(f"this area would derive a {derived_die[2]:g} x {derived_die[3]:g} um die, "
                    f"and release 2.0's {HELD_DIE[2]:g} x {HELD_DIE[3]:g} um is held")


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["xy"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_macros(report, settings, design, masters):
    components = design["components"]
    core = snapped_core(settings)
    views = tcl_list(settings["views"])
    grid = 0.005
    macros = {}
    for kind in ("gain", "atten"):
        master = settings[f"{kind}_ram_master"]
        pattern = settings[f"{kind}_ram_pattern"]
        orient = DEF_ORIENT[settings[f"{kind}_ram_orient"]]
        for view in views:
            glob = pattern.replace("%s", str(views.index(view)))
            found = [name for name, c in components.items()
                     if c["master"] == master and fnmatch.fnmatchcase(name, glob)]
            if not report.check(len(found) == 1, f"one {master} matches {glob} ({len(found)})"):
                continue
            component = components[found[0]]
            if not report.check(component["status"] in ("FIXED", "FIRM"), f"{found[0]} is fixed ({component['status']})"):
                continue
            box = macro_box(component, masters)
            macros[(kind, view)] = box
            halo = float(settings["macro_halo"])
            report.check(component["halo"] == (halo,) * 4, f"{found[0]} has a halo of {halo:g} um ({component['halo']})")
            report.check(component["orient"] == orient,
                         f"{found[0]} orientation {component['orient']} is {orient}")
            on_grid = all(abs(v / grid - round(v / grid)) < 1e-3 for v in box[:2])
            report.check(on_grid, f"{found[0]} at ({box[0]:.3f} {box[1]:.3f}) is on the manufacturing grid")
            inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
            report.check(inside, f"{found[0]} lies inside the core")
    if len(macros) != 2 * len(views):
        return macros

    # Gain stack: one column east of the west strip, top flush north, one channel between memories
    channel = float(settings["gain_channel_height"])
    row = float(settings["row_height"])
    halo = float(settings["macro_halo"])
    stack_west = macros[("gain", views[0])][0]
    check_strip(report, settings, design, core, stack_west - halo)
    for index, view in enumerate(views):
        box = macros[("gain", view)]
        report.check(close(box[0], stack_west), f"gain memory {view} stands in the stack at x = {stack_west:.2f}")
        if index == 0:
            report.check(close(box[3], core[3]), f"gain memory {view} is flush with the north core edge")
        else:
            above = macros[("gain", views[index - 1])]
            gap = above[1] - box[3]
            report.check(channel - 1e-3 <= gap <= channel + row, f"channel under gain memory {views[index - 1]} is {gap:.2f} um")
            report.check(close((box[1] - core[1]) / row, round((box[1] - core[1]) / row), 1e-4),
                         f"gain memory {view} is on the row grid")
    last = macros[("gain", views[-1])]
    report.note(f"gain stack and channels end {last[1] - channel:.1f} um above the core bottom")

    # Attenuation row: flush south, east end flush east, fixed gaps
    gap_setting = float(settings["atten_ram_gap"])
    site = float(settings["site_width"])
    for index, view in enumerate(views):
        box = macros[("atten", view)]
        report.check(close(box[1], core[1]), f"attenuation memory {view} is flush with the south core edge")
        if index == len(views) - 1:
            report.check(close(box[2], core[2]), f"attenuation memory {view} is flush with the east core edge")
        else:
            right = macros[("atten", views[index + 1])]
            gap = right[0] - box[2]
            report.check(gap_setting - 1e-3 <= gap <= gap_setting + site, f"gap east of attenuation memory {view} is {gap:.2f} um")

    # No two macros overlap
    boxes = list(macros.items())
    overlaps = 0
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            a, b = boxes[i][1], boxes[j][1]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps += 1
    report.check(overlaps == 0, f"macros overlap nowhere ({overlaps} overlaps)")
    return macros


def check_strip(report, settings, design, core, strip_east):
    """The strip west of the gain stack holds the crossing nets' tracks and a whole VDD strap."""
    adjustment = dict(zip(*[iter(tcl_list(settings["route_layer_adjustment"]))] * 2))
    pitch = float(settings["track_x_pitch"])
    layers = tcl_list(settings["strip_vertical_layers"])
    tracks = sum((1.0 - float(adjustment[layer])) / pitch for layer in layers)
    needed = float(settings["strip_band_nets"]) / float(settings["strip_track_use"]) / tracks
    width = strip_east - core[0]
    report.check(width >= needed - 1e-3,
                 f"west strip is {width:.2f} um wide, {needed:.2f} um for {settings['strip_band_nets']} crossing nets")
    margin = float(settings["strip_strap_margin"])
    straps = [(x, w) for net, layer, x, w in design["straps"]
              if net == "VDD" and layer == settings["top_strap_layer"]]
    if not report.check(bool(straps), f"VDD straps on {settings['top_strap_layer']} are in the DEF ({len(straps)})"):
        return
    inside = [x for x, w in straps if x - w / 2 >= core[0] and x + w / 2 + margin <= strip_east + 1e-3]
    report.check(bool(inside), f"a VDD strap runs over the strip's rows with {margin:g} um to spare "
                 f"(strip {core[0]:.2f} to {strip_east:.2f}, straps at {sorted(x for x, w in straps)[:2]})")


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(report, settings, design, masters, macros):
    halo = float(settings["macro_halo"])
    core = snapped_core(settings)
    rows = []
    for x, y, nx, ny, sx, sy in design["rows"]:
        height = float(settings["row_height"])
        rows.append((x, y, x + nx * sx, y + height))
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "CORE" and component["xy"]:
            width, height = master["size"]
            x, y = component["xy"]
            cells.append((name, (x, y, x + width, y + height)))
    row_ys = {round(row[1], 3) for row in rows}
    legal = all(round(cell[1], 3) in row_ys for _, cell in cells)
    if not legal:
        report.note("cells are not legalized yet: keep-outs are judged by the rows")
    for key, box in macros.items():
        keepout = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                   min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        bad_rows = sum(1 for row in rows if overlap(row, keepout))
        report.check(bad_rows == 0, f"no row within {halo:g} um of {key[0]} memory {key[1]} ({bad_rows} rows)")
        if not legal:
            continue
        bad_cells = [name for name, cell in cells if overlap(cell, keepout)]
        report.check(not bad_cells, f"no cell within {halo:g} um of {key[0]} memory {key[1]} ({len(bad_cells)} cells)")
    short = [row for row in rows if row[2] - row[0] < float(settings["row_min_width"]) - 1e-6]
    report.check(not short, f"no row piece shorter than {settings['row_min_width']} um ({len(short)})")


def check_utilization(report, settings, design, masters):
    core = snapped_core(settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE":
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.note(f"core {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    report.check(utilization <= float(settings["utilization_max_pct"]),
                 f"utilization {utilization:.1f}% is at most {settings['utilization_max_pct']}%")


def report_channels(report, settings, design, masters, macros):
    """Note the cell density of each gain channel, which the plan keeps near 60%."""
    channel = float(settings["gain_channel_height"])
    halo = float(settings["macro_halo"])
    for view in tcl_list(settings["views"]):
        if ("gain", view) not in macros:
            continue
        memory = macros[("gain", view)]
        box = (memory[0], memory[1] - channel, memory[2] + halo, memory[1])
        cell_area = 0.0
        for component in design["components"].values():
            master = masters.get(component["master"])
            if master is None or master["class"] != "CORE" or component["xy"] is None:
                continue
            width, height = master["size"]
            x, y = component["xy"][0] + width / 2, component["xy"][1] + height / 2
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                cell_area += width * height
        site_area = 0.0
        for x, y, nx, ny, sx, sy in design["rows"]:
            row = (x, y, x + nx * sx, y + float(settings["row_height"]))
            width = min(row[2], box[2]) - max(row[0], box[0])
            height = min(row[3], box[3]) - max(row[1], box[1])
            if width > 0 and height > 0:
                site_area += width * height
        if site_area:
            report.note(f"gain channel {view}: cells fill {100.0 * cell_area / site_area:.1f}% of its rows")


def bus(name, high, low):
    return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


def check_pins(report, settings, design, macros):
    pins = design["pins"]
    die = design["die"]
    views = tcl_list(settings["views"])
    channel = float(settings["gain_channel_height"])
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["xy"] is None]
    if not report.check(not unplaced, f"every signal pin is placed ({len(unplaced)} not)"):
        return

    def edge(name):
        x, y = signal_pins[name]["xy"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def check_group(label, names, side, axis, descending, low=None, high=None):
        missing = [n for n in names if n not in signal_pins]
        if not report.check(not missing, f"{label}: all {len(names)} ports exist ({len(missing)} missing)"):
            return
        wrong = [n for n in names if edge(n) != side]
        report.check(not wrong, f"{label}: on the {side} edge ({len(wrong)} elsewhere, such as {wrong[:2]})")
        coordinate = [signal_pins[n]["xy"][axis] for n in names]
        ordered = all((a > b) if descending else (a < b) for a, b in zip(coordinate, coordinate[1:]))
        report.check(ordered, f"{label}: in order {'north to south' if axis else 'west to east'}")
        if low is not None:
            outside = [n for n, c in zip(names, coordinate) if c < low - 1e-3 or c > high + 1e-3]
            report.check(not outside, f"{label}: within {low:.1f} to {high:.1f} um ({len(outside)} outside)")

    # Strip inputs at their channel, U, V, W from north to south
    everything = []
    for view in views:
        names = [f"strip_{view}_valid", f"strip_{view}_start"] + bus(f"strip_{view}_energy", 51, 0)
        everything += names
        top = macros[("gain", view)][1] if ("gain", view) in macros else None
        if top is None:
            check_group(f"strip {view} inputs", names, "west", 1, True)
        else:
            check_group(f"strip {view} inputs", names, "west", 1, True, top - channel, top)
    check_group("strip inputs", everything, "west", 1, True)

    # Cluster outputs
    names = ["cluster_valid", "cluster_last"] + bus("cluster_word", 63, 0)
    atten = [box for key, box in macros.items() if key[0] == "atten"]
    if atten:
        low = max(box[3] for box in atten) + float(settings["macro_halo"])
        check_group("cluster outputs", names, "east", 1, True, low, snapped_core(settings)[3])
    else:
        check_group("cluster outputs", names, "east", 1, True)

    # South: register port, clocks, resets, scan, west of the attenuation row
    south = [n for n in signal_pins if n.startswith(("cfg_", "clk_", "rst_", "scan_"))]
    atten_west = min(box[0] for key, box in macros.items() if key[0] == "atten") if macros else die[2]
    wrong = [n for n in south if edge(n) != "south" or signal_pins[n]["xy"][0] > atten_west]
    report.check(not wrong, f"{len(south)} register port, clock, reset and scan pins on the south edge west of x = {atten_west:.1f} ({len(wrong)} not)")

    # North: BIST, east of the gain stack and its halo
    north = [n for n in signal_pins if n.startswith("bist_")]
    stack_east = max((box[2] for key, box in macros.items() if key[0] == "gain"), default=snapped_core(settings)[0])
    span_west = stack_east + float(settings["macro_halo"]) + float(settings["north_pin_margin"])
    wrong = [n for n in north if edge(n) != "north" or signal_pins[n]["xy"][0] < span_west - 0.5]
    report.check(not wrong, f"{len(north)} BIST pins on the north edge east of x = {span_west:.1f} ({len(wrong)} not)")
    span_east = snapped_core(settings)[2] - float(settings["north_pin_margin"])
    pitch = min(float(settings["north_pin_pitch"]), (span_east - span_west) / max(len(north) - 1, 1))
    start = (span_west + span_east - pitch * (len(north) - 1)) / 2.0
    first = min((signal_pins[n]["xy"][0] for n in north), default=0.0)
    report.check(abs(first - start) <= float(settings["track_x_pitch"]),
                 f"BIST span starts at x = {first:.2f}, centred east of the stack at {start:.2f}")

    known = set(everything) | set(names) | set(south) | set(north)
    stray = sorted(set(signal_pins) - known)
    report.check(not stray, f"every signal pin belongs to an edge group ({len(stray)} do not, such as {stray[:3]})")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_layers(report, settings, design):
    signal_top = settings["signal_top_layer"]
    supply_top = settings["supply_top_layer"]
    report.check(tcl_list(settings["signal_layers"])[0].split("-")[-1] == signal_top,
                 f"signal routing layers {settings['signal_layers']} end at {signal_top}")
    report.check(signal_top == "Metal5" and supply_top == "TopMetal1",
                 f"settings route signals up to {signal_top} and supplies up to {supply_top}")
    for name in ("pin_layer_vertical", "pin_layer_horizontal", "sram_strap_layer"):
        report.check(layer_index(settings[name]) <= layer_index(signal_top), f"{name} {settings[name]} is at most {signal_top}")
    report.check(settings["top_strap_layer"] == supply_top, f"top straps are on {supply_top}")
    pin_layers = set()
    supply_layers = set()
    for pin in design["pins"].values():
        (supply_layers if pin["use"] in ("POWER", "GROUND") else pin_layers).update(pin["layers"])
    high = sorted(layer for layer in pin_layers if layer_index(layer) > layer_index(signal_top))
    report.check(not high, f"signal pins on {sorted(pin_layers)}, none above {signal_top}")
    high = sorted(layer for layer in supply_layers if layer_index(layer) > layer_index(supply_top))
    report.check(supply_layers and not high, f"supply pins on {sorted(supply_layers)}, none above {supply_top}")
    high = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_top))
    report.check(not high, f"supply wires on {sorted(design['special_layers'])}, none above {supply_top}")
    high = sorted(layer for layer in design["signal_layers"] if layer_index(layer) > layer_index(signal_top))
    report.check(not high, f"signal wires on {sorted(design['signal_layers'])}, none above {signal_top}")


class Netlist:
    """Connectivity of the DEF: which net each pin is on, and each net's driver and loads."""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.pins_on = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                self.pins_on[net].append((inst, pin))

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.masters.get(self.components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, "")

    def driver(self, net):
        for inst, pin in self.pins_on.get(net, []):
            if inst == "PIN" or self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.pins_on.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]


def check_scan(report, settings, design, masters, unstitched):
    components = design["components"]
    twins = tcl_list(settings["scan_twin"])
    plain_masters = set(twins[0::2])
    scan_masters = set(twins[1::2])
    gate_masters = set(tcl_list(settings["clock_gate_masters"]))
    buffer_pattern = settings["buffer_master_pattern"]
    inverter_pattern = settings["inverter_master_pattern"]
    netlist = Netlist(design, masters)

    plain = [n for n, c in components.items() if c["master"] in plain_masters]
    report.check(not plain, f"no flop is left without scan ({len(plain)}, such as {plain[:2]})")
    # Spare flops stay off the chains, with their scan inputs tied
    spares = {n for n, c in components.items() if c["master"] in scan_masters and n.startswith(settings["spare_prefix"] + "_")}
    flops = {n for n, c in components.items() if c["master"] in scan_masters} - spares
    report.note(f"{len(flops)} scan flops, {len(spares)} spare flops left out")

    def is_buffer(inst):
        return fnmatch.fnmatchcase(components[inst]["master"], buffer_pattern)

    def is_inverter(inst):
        return fnmatch.fnmatchcase(components[inst]["master"], inverter_pattern)

    def source(net, through_gates):
        """Port behind a net, through buffers, inverters and, for clocks, clock gates."""
        inversions = 0
        for _ in range(200):
            driver = netlist.driver(net)
            if driver is None:
                return None, inversions
            inst, pin = driver
            if inst == "PIN":
                return pin, inversions
            master = components[inst]["master"]
            if through_gates and master in gate_masters:
                net = netlist.net_of.get((inst, "CLK"))
            elif is_buffer(inst) or is_inverter(inst):
                inversions += is_inverter(inst)
                net = netlist.net_of.get((inst, "A"))
            else:
                return f"{inst}/{pin}", inversions
            if net is None:
                return None, inversions
        return None, inversions

    # Scan enable reaches every flop without inversion
    scan_enable = settings["scan_enable_port"]
    bad = []
    for flop in flops:
        net = netlist.net_of.get((flop, "SCE"))
        port, inversions = source(net, False) if net else (None, 0)
        if port != scan_enable or inversions % 2:
            bad.append(flop)
    report.check(not bad, f"every scan flop takes {scan_enable} ({len(bad)} do not, such as {sorted(bad)[:2]})")

    clocks = {}
    for flop in flops:
        net = netlist.net_of.get((flop, "CLK"))
        clocks[flop] = source(net, True)[0] if net else None
    unclocked = sorted(f for f, c in clocks.items() if c is None or "/" in c)
    report.check(not unclocked, f"every scan flop is clocked from a port ({len(unclocked)} not, such as {unclocked[:2]})")

    # Before stitching, every flop holds scan data on its own D and no scan input is used
    scan_in_used = any(
        netlist.pins_on.get(pin["net"], [])[1:] for name, pin in design["pins"].items()
        if name.startswith(settings["scan_in_port"] + "["))
    if not scan_in_used:
        # Compare drivers through buffers and the parity of the inverters, since
        # repair may buffer one side or put an inverter pair on it
        def value(net):
            driver, inversions = source(net, False)
            return driver, inversions % 2

        own_d = [f for f in flops if netlist.net_of.get((f, "SCD")) is not None
                 and value(netlist.net_of.get((f, "SCD"))) == value(netlist.net_of.get((f, "D")))]
        report.check(len(own_d) == len(flops), f"unstitched flops hold scan data on their own D ({len(flops) - len(own_d)} do not)")
        report.check(unstitched, "chains are stitched, or the stage allows them not to be")
        return

    def next_in_chain(net):
        """Follow a net through buffers to the one scan input or scan output it feeds."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in netlist.pins_on.get(current, []):
                if inst == "PIN":
                    if pin.startswith(settings["scan_out_port"] + "["):
                        found.append(("PORT", pin))
                elif pin == "SCD" and inst in flops:
                    found.append((inst, pin))
                elif netlist.direction(inst, pin) == "INPUT" and is_buffer(inst):
                    output = netlist.net_of.get((inst, "X"))
                    if output:
                        pending.append(output)
        return found

    chain_spec = tcl_list(settings["scan_chains"])
    expected = {}
    for clock, indexes in zip(chain_spec[0::2], chain_spec[1::2]):
        for index in tcl_list(indexes):
            expected[int(index)] = clock
    first_patterns = tcl_list(settings["sync_first_stage_patterns"])
    report.check(len(expected) == 8 and sorted(expected.values()).count("clk_trig") == 7
                 and list(expected.values()).count("clk_cfg") == 1,
                 f"settings give 8 chains, 7 on clk_trig and 1 on clk_cfg ({expected})")

    seen = set()
    for index in sorted(expected):
        port = f"{settings['scan_in_port']}[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain = []
        end = None
        while net is not None:
            targets = next_in_chain(net)
            if len(targets) != 1:
                end = f"{len(targets)} scan loads on net {net}"
                break
            inst, pin = targets[0]
            if inst == "PORT":
                end = pin
                break
            if inst in seen or inst in chain:
                end = f"loop at {inst}"
                break
            chain.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        seen.update(chain)
        report.check(end == f"{settings['scan_out_port']}[{index}]",
                     f"chain {index} runs from {port} through {len(chain)} flops to {end}")
        chain_clocks = sorted({clocks[f] for f in chain})
        report.check(chain_clocks == [expected[index]], f"chain {index} is clocked by {chain_clocks}, expected {expected[index]}")
        if chain:
            last = chain[-1]
            ends_on_first = any(fnmatch.fnmatchcase(last, p) for p in first_patterns)
            report.check(not ends_on_first, f"chain {index} does not end on a synchronizer's first stage ({last})")
    missing = flops - seen
    report.check(not missing, f"every scan flop is in a chain ({len(missing)} not, such as {sorted(missing)[:2]})")


if __name__ == "__main__":
    main()
