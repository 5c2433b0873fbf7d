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
COMPONENTS 4 ;
    - u_west.q_reg$_DFF_P_ dff_1 + PLACED ( 10000 10000 ) N ;
    - _000001_ buf_1 + PLACED ( %BUFFER_X% 10000 ) N ;
    - u_east.q_reg$_DFF_P_ dff_1 + PLACED ( 150000 10000 ) N ;
    - %EXTRA% buf_1 + PLACED ( 150000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_west.q_reg$_DFF_P_ CLK ) ( u_east.q_reg$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_west.q_reg$_DFF_P_ Q ) ( _000001_ A ) + USE SIGNAL ;
    - n2 ( _000001_ X ) ( u_east.q_reg$_DFF_P_ D ) + USE SIGNAL ;
    - y ( u_east.q_reg$_DFF_P_ Q ) ( %EXTRA% A ) ( PIN y ) + USE SIGNAL ;
END NETS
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


def run(folder, buffer_x=120000, extra="_000002_", regions=REGIONS):
    (folder / "tiny.def").write_text(DEF.replace("%BUFFER_X%", str(buffer_x)).replace("%EXTRA%", extra))
    (folder / "regions.txt").write_text(regions)
    command = [sys.executable, str(SCRIPT), str(folder / "tiny.def"), "--regions", str(folder / "regions.txt"),
               "--liberty", str(folder / "cells.lib")]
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

        # An instance of no known kind
        result = run(folder, extra="spare_cell")
        check("instance of no kind", result.returncode != 0 and "cannot tell the kind" in result.stderr, result.stderr)

        # A regions file that is not one
        result = run(folder, regions="west u_west 0 0 100\n")
        check("bad regions file", result.returncode != 0 and "boxes of four numbers" in result.stderr, result.stderr)

    if failures:
        sys.exit(f"test_unit_regions: {len(failures)} failed: {', '.join(failures)}")
    print("test_unit_regions: all passed")


if __name__ == "__main__":
    main()
