#!/usr/bin/env python3
"""Region report test"""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "unit_regions.py"

CELLS = """\
library (tiny) {
  cell (buf_1) { area : 2.0; pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (sg13g2_nand2_1) {
    area : 7.0; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_tielo) { area : 5.0; pin (L_LO) { direction : output; function : "0"; } }
  cell (sg13g2_tiehi) { area : 5.0; pin (L_HI) { direction : output; function : "1"; } }
  cell (sg13g2_decap_4) { area : 7.0; }
  cell (dff_1) {
    area : 10.0;
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""

DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS %COUNT% ;
    - u_west.q_reg$_DFF_P_ dff_1 + PLACED ( 10000 10000 ) N ;
    - _000001_ buf_1 + PLACED ( %BUFFER_X% 10000 ) N ;
    - u_east.q_reg$_DFF_P_ dff_1 + PLACED ( 150000 10000 ) N ;
    - %EXTRA% buf_1 + PLACED ( 150000 50000 ) N ;
%MORE%END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS %NETS% ;
    - clk ( PIN clk ) ( u_west.q_reg$_DFF_P_ CLK ) ( u_east.q_reg$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_west.q_reg$_DFF_P_ Q ) ( _000001_ A ) + USE SIGNAL ;
    - n2 ( _000001_ X ) ( u_east.q_reg$_DFF_P_ D ) + USE SIGNAL ;
    - y ( u_east.q_reg$_DFF_P_ Q ) ( %EXTRA% A ) ( PIN y ) + USE SIGNAL ;
%MORE_NETS%END NETS
END DESIGN
"""

REGIONS = """\
west u_west 0 0 100 100
east u_east 100 0 200 100
"""

failures = []


def check(name, condition, detail=""):
    print(f"test_unit_regions: {name}: {'pass' if condition else 'FAIL ' + detail}")
    if not condition:
        failures.append(name)


# Cells that the report leaves out: a spare cluster's tie and gate, the revision ties and a decap cell
LEFT_OUT = [
    ("spare_g00_00_tie_1", "sg13g2_tielo", 60000), ("spare_g00_00_nand2_0", "sg13g2_nand2_1", 70000),
    ("u_cfg_regs/u_metal_revision_0/u_lo", "sg13g2_tielo", 80000),
    ("u_cfg_regs/u_metal_revision_0/u_hi", "sg13g2_tiehi", 82000), ("decap_5", "sg13g2_decap_4", 90000),
]
LEFT_OUT_NETS = [
    "    - spare_net ( spare_g00_00_tie_1 L_LO ) ( spare_g00_00_nand2_0 A ) ( spare_g00_00_nand2_0 B )"
    " + USE SIGNAL ;\n",
]


def run(folder, buffer_x=120000, extra="_000002_", regions=REGIONS, more=(), options=()):
    text = DEF.replace("%BUFFER_X%", str(buffer_x)).replace("%EXTRA%", extra)
    components = "".join(f"    - {name} {master} + PLACED ( {x} 90000 ) N ;\n" for name, master, x in more)
    nets = LEFT_OUT_NETS if more else []
    text = text.replace("%COUNT%", str(4 + len(more))).replace("%MORE%", components)
    text = text.replace("%NETS%", str(4 + len(nets))).replace("%MORE_NETS%", "".join(nets))
    (folder / "tiny.def").write_text(text)
    (folder / "regions.txt").write_text(regions)
    command = [sys.executable, str(SCRIPT), str(folder / "tiny.def"), "--regions", str(folder / "regions.txt"),
               "--liberty", str(folder / "cells.lib"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def row(output, unit):
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == unit:
            return words
    return []


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "cells.lib").write_text(CELLS)

        # Every cell in its region
        result = run(folder)
        check("placed in region", result.returncode == 0 and row(result.stdout, "u_east")[2:4] == ["3", "0"],
              result.stdout + result.stderr)

        # The buffer feeds u_east but stands in the west
        result = run(folder, buffer_x=50000)
        check("buffer outside", result.returncode == 0 and row(result.stdout, "u_east")[2:4] == ["3", "1"],
              result.stdout + result.stderr)

        # A unit that no region holds
        result = run(folder, regions="west u_west 0 0 100 100\n")
        check("unit without region", result.returncode != 0 and "has no planned region" in result.stderr,
              result.stderr)

        # Spare cells, revision ties and decap cells left out, and counted in their own line
        result = run(folder, more=LEFT_OUT)
        check("cells left out", result.returncode == 0 and row(result.stdout, "u_east")[2:4] == ["3", "0"]
              and "Left out (names spare_* and *u_metal_revision_*, masters sg13g2_decap_*): spare cells 2, "
              "metal revision ties 2, decap cells 1" in result.stdout, result.stdout + result.stderr)

        # Without the spare pattern, the area breakdown's kind rule still leaves the spare cells out
        result = run(folder, more=LEFT_OUT, options=["--spare", "no_such_cell"])
        check("spare cells by kind", result.returncode == 0 and row(result.stdout, "u_east")[2:4] == ["3", "0"]
              and "spare cells 2," in result.stdout, result.stdout + result.stderr)

        # An instance of no known kind
        result = run(folder, extra="stray_cell")
        check("instance of no kind", result.returncode != 0 and "cannot tell the kind" in result.stderr, result.stderr)

        # A regions file that is not one
        result = run(folder, regions="west u_west 0 0 100\n")
        check("bad regions file", result.returncode != 0 and "boxes of four numbers" in result.stderr, result.stderr)

    if failures:
        sys.exit(f"test_unit_regions: {len(failures)} failed: {', '.join(failures)}")
    print("test_unit_regions: all passed")


if __name__ == "__main__":
    main()
