#!/usr/bin/env python3
"""Spare cell check test"""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "spare_cells.py"

# Masters with their width in um, inputs and output
MASTERS = {
    "sg13g2_nand2_1": (1.92, ["A", "B"], "Y"),
    "sg13g2_nor2_1": (1.92, ["A", "B"], "Y"),
    "sg13g2_inv_2": (1.92, ["A"], "Y"),
    "sg13g2_a21oi_1": (2.88, ["A1", "A2", "B1"], "Y"),
    "sg13g2_o21ai_1": (2.88, ["A1", "A2", "B1"], "Y"),
    "sg13g2_mux2_1": (4.80, ["A0", "A1", "S"], "X"),
    "sg13g2_xor2_1": (3.84, ["A", "B"], "X"),
    "sg13g2_buf_4": (3.84, ["A"], "X"),
    "sg13g2_buf_1": (1.92, ["A"], "X"),
    "sg13g2_sdfrbp_1": (9.60, ["CLK", "D", "RESET_B", "SCD", "SCE"], "Q"),
    "sg13g2_antennanp": (1.44, ["A"], None),
    "sg13g2_tielo": (1.92, [], "L_LO"),
    "sg13g2_tiehi": (1.92, [], "L_HI"),
}

ROLES = [
    ("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"), ("nor2_0", "sg13g2_nor2_1"),
    ("nor2_1", "sg13g2_nor2_1"), ("inv_0", "sg13g2_inv_2"), ("inv_1", "sg13g2_inv_2"),
    ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1"), ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"), ("buf", "sg13g2_buf_4"), ("flop", "sg13g2_sdfrbp_1"),
    ("diode", "sg13g2_antennanp"), ("tie_0", "sg13g2_tielo"), ("tie_1", "sg13g2_tielo"),
    ("tie_2", "sg13g2_tielo"), ("tie_3", "sg13g2_tielo"),
]

# The 27 spare inputs on four ties
TIE_LOADS = {
    "tie_0": ["flop/RESET_B", "flop/CLK", "flop/SCE", "flop/SCD", "flop/D", "xor2/A", "xor2/B", "buf/A"],
    "tie_1": ["nand2_0/A", "nand2_0/B", "nand2_1/A", "nand2_1/B", "nor2_0/A", "nor2_0/B", "nor2_1/A", "nor2_1/B"],
    "tie_2": ["inv_0/A", "inv_1/A", "a21oi/A1", "a21oi/A2", "a21oi/B1", "o21ai/A1", "o21ai/A2", "o21ai/B1"],
    "tie_3": ["mux2/A0", "mux2/A1", "mux2/S"],
}

# A core of 480 x 280 um with a memory across its west part, so that its north and south bands meet only east
# of it. A cell north of the memory is 140 um from the south cluster in a straight line, 590 um round the memory.
CLUSTERS = {"n01": (100.0, 260.0), "s01": (100.0, 60.0), "e01": (420.0, 150.0)}
CELLS = {"cell_north": (100.0, 200.0), "cell_south": (100.0, 100.0), "cell_east": (470.0, 230.0)}
REGIONS = """\
north top 10 190 490 290
south top 10 10 490 110
east top 320 10 490 290
"""

failures = []


def lef():
    lines = ["VERSION 5.8 ;", "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.48 BY 3.78 ;", "END CoreSite", ""]
    cells = dict(MASTERS)
    for name, (width, inputs, output) in cells.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;" if name != "sg13g2_antennanp" else "  CLASS CORE ANTENNACELL ;",
                  f"  SIZE {width} BY 3.78 ;"]
        for pin in inputs:
            lines += [f"  PIN {pin}", "    DIRECTION INPUT ;", f"  END {pin}"]
        if output:
            lines += [f"  PIN {output}", "    DIRECTION OUTPUT ;", f"  END {output}"]
        lines += [f"END {name}", ""]
    lines += ["MACRO sg13g2_fill_1", "  CLASS CORE SPACER ;", "  SIZE 0.48 BY 3.78 ;", "END sg13g2_fill_1", ""]
    lines += ["MACRO memory", "  CLASS BLOCK ;", "  SIZE 300 BY 60 ;", "  PIN A", "    DIRECTION INPUT ;", "  END A",
              "END memory", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def layout(masters=None, missing=(), status=None, moves=None, names=None):
    """A DEF text with the three clusters, with faults given by instance name"""
    masters = masters or {}
    status = status or {}
    moves = moves or {}
    names = names or {}
    components = []
    nets = {}
    for cluster, (x, y) in CLUSTERS.items():
        column, line = x - 10.0, y
        for role, master in ROLES:
            name = f"spare_{cluster}_{role}"
            if name in missing:
                continue
            master = masters.get(name, master)
            components.append((names.get(name, name), master, column, line, status.get(name, "FIXED")))
            column += MASTERS[master][0]
            if column > x + 10.0:
                column, line = x - 10.0, line + 3.78
        for tie, loads in TIE_LOADS.items():
            tie_name = f"spare_{cluster}_{tie}"
            pins = [(tie_name, MASTERS[masters.get(tie_name, "sg13g2_tielo")][2])]
            for load in loads:
                role, pin = load.split("/")
                pins.append((f"spare_{cluster}_{role}", pin))
            nets[f"{tie_name}_net"] = pins
    for load, tie in moves.items():
        instance, pin = load.split("/")
        for pins in nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        nets.setdefault(tie, []).append((instance, pin))
    for name, (x, y) in CELLS.items():
        components.append((name, "sg13g2_nand2_1", x, y, "PLACED"))
    components.append(("fill_far", "sg13g2_fill_1", 480.0, 15.0, "PLACED"))
    nets = {name: [pin for pin in pins if pin[0] not in missing] for name, pins in nets.items()}

    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 300000 ) ;"]
    for row in range(74):
        lines.append(f"ROW ROW_{row} CoreSite 10080 {10000 + row * 3780} N DO 1000 BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components) + 1} ;")
    lines.append("    - u_memory memory + FIXED ( 10000 120000 ) N + HALO 10000 10000 10000 10000 ;")
    for name, master, x, y, state in components:
        lines.append(f"    - {name} {master} + {state} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def check(name, condition, detail=""):
    print(f"test_spare_cells: {name}: {'pass' if condition else 'FAIL ' + detail}")
    if not condition:
        failures.append(name)


def run(folder, text, *options):
    (folder / "tiny.def").write_text(text)
    command = [sys.executable, str(SCRIPT), str(folder / "tiny.def"), "--lef", str(folder / "tiny.lef"),
               "--regions", str(folder / "regions.txt"), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, result.stdout + result.stderr


def largest(output):
    for line in output.splitlines():
        if line.strip().startswith("largest "):
            return float(line.split()[1])
    return None


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "tiny.lef").write_text(lef())
        (folder / "regions.txt").write_text(REGIONS)

        # Every cell within reach of its own band's cluster, the fill cell left out
        result, output = run(folder, layout())
        distance = largest(output)
        check("good layout", result.returncode == 0 and result.stdout.rstrip().endswith("SPARE CELLS PASS")
              and "clusters 3, cells 51" in output and distance is not None and 100 <= distance <= 150, output)
        check("tie loads listed", "n01          tie_0 8, tie_1 8, tie_2 8, tie_3 3; 27 in all" in output, output)

        # The north cluster dropped: the cell north of the memory must go round it, not across
        for option in (["--drop", "n0"], ["--drop-region", "north"]):
            result, output = run(folder, layout(), *option)
            distance = largest(output)
            check(f"cluster dropped with {option[0]}", result.returncode != 0 and distance is not None
                  and 340 <= distance <= 400 and "cell_north" in output and "lie over 170 um" in output, output)

        # A wider limit passes the same drop
        result, output = run(folder, layout(), "--drop", "n0", "--limit", "420")
        check("dropped under a wider limit", result.returncode == 0, output)

        # Faults in the clusters
        faults = [
            ("missing role", layout(missing=["spare_n01_xor2"]), "cluster n01 has no xor2"),
            ("wrong master", layout(masters={"spare_s01_buf": "sg13g2_buf_1"}),
             "is a sg13g2_buf_1, not a sg13g2_buf_4"),
            ("tie over eight", layout(moves={"spare_e01_mux2/S": "spare_e01_tie_1_net"}), "drives 9 loads, over 8"),
            ("input off a tie", layout(moves={"spare_n01_nand2_0/A": "signal"}), "spare_n01_nand2_0/A is not on a tie"),
            ("input on another cluster", layout(moves={"spare_n01_inv_0/A": "spare_s01_tie_2_net"}),
             "spare_n01_inv_0/A is not on a tie of cluster n01"),
            ("reset on a tie-high", layout(masters={"spare_e01_tie_0": "sg13g2_tiehi"}),
             "spare_e01_flop/RESET_B is on tie_0, a sg13g2_tiehi, not on a tie-low"),
            ("not fixed", layout(status={"spare_s01_flop": "PLACED"}), "spare_s01_flop is PLACED, not FIXED"),
            ("unknown role", layout(names={"spare_e01_nand2_1": "spare_e01_nand3"}),
             "spare_e01_nand3 is named like a spare cell"),
        ]
        for label, text, message in faults:
            result, output = run(folder, text)
            failed = result.returncode != 0 and result.stdout.rstrip().endswith("SPARE CELLS FAIL")
            check(label, failed and message in output, output)

        # Inputs that cannot be read
        result, output = run(folder, layout().replace("END COMPONENTS\n", ""))
        check("broken DEF", result.returncode != 0 and "cannot check" in output, output)
        (folder / "regions.txt").write_text("north top 10 190\n")
        result, output = run(folder, layout())
        check("broken regions", result.returncode != 0 and "cannot check" in output, output)

    if failures:
        sys.exit(f"test_spare_cells: {len(failures)} failed: {', '.join(failures)}")
    print("test_spare_cells: all passed")


if __name__ == "__main__":
    main()
