#!/usr/bin/env python3
"""Area script test"""

import csv
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "area_breakdown.py"

CELLS = """\
library (tiny) {
  cell (buf_1) {
    area : 2.0;
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (nand_1) {
    area : 3.0;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (dff_1) {
    area : 10.0;
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sdff_1) {
    area : 14.0;
    ff (IQ, IQN) { next_state : "(D*!SCE)+(SCD*SCE)"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    test_cell () {
      ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
      pin (D) { direction : input; }
      pin (SCD) { direction : input; signal_type : test_scan_in; }
      pin (SCE) { direction : input; signal_type : test_scan_enable; }
      pin (Q) { direction : output; signal_type : test_scan_out; }
    }
  }
  cell (fill_1) {
    area : 1.0;
    is_filler_cell : true;
  }
  cell (spare_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
}
"""

MACRO = """\
library (tiny_ram) {
  type (word) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell (ram_1) {
    area : 100.0;
    pin (CLK) { direction : input; clock : true; }
    bus (DIN) { bus_type : word; direction : input; }
    bus (DOUT) { bus_type : word; direction : output; }
  }
}
"""

SCAN_MAP = """\
array set scan_twin {
  dff_1 sdff_1
}
"""

NETLIST = """\
/* tiny design */
module tiny(clk, a, b, y, d);
  input clk;
  input a;
  input [1:0] b;
  output y;
  output [1:0] d;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire [1:0] q;
  dff_1 \\u_alpha.state_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .Q(q[0])
  );
  dff_1 \\u_alpha.state_q[1]$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .Q(q[1])
  );
  dff_1 \\g_view[0].u_beta.count$_DFF_P_  (
    .CLK(clk),
    .D(n3),
    .Q(y)
  );
  nand_1 _000001_ (
    .A(a),
    .B(b[0]),
    .Y(n1)
  );
  buf_1 _000002_ (
    .A(n1),
    .X(n2)
  );
  nand_1 _000003_ (
    .A(q[0]),
    .B(q[1]),
    .Y(n3)
  );
  buf_1 _000004_ (
    .A(b[1]),
    .X(d[1])
  );
  ram_1 \\g_view[0].u_beta.u_macro  (
    .CLK(clk),
    .DIN({ n3, 1'b0 }),
    .DOUT({ d[0], n4 })
  );
  nand_1 _000005_ (
    .A(n4),
    .B(a),
    .Y(n5)
  );
%EXTRA%endmodule
"""

DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_alpha.state_q\\[0\\]$_DFF_P_ sdff_1 + PLACED ( 0 0 ) N ;
    - _000001_ nand_1 + PLACED ( 2000 0 ) N ;
%COMPONENT%    - FILLER_0_0 fill_1 + SOURCE DIST
      + PLACED ( 4000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 0 500 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_alpha.state_q\\[0\\]$_DFF_P_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( _000001_ A ) ( _000001_ B ) + USE SIGNAL ;
    - n1 ( _000001_ Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 100 * )
      NEW Metal3 ( 100 0 ) ( * 200 ) ;
    - n2 ( hold1 X ) ( u_alpha.state_q\\[0\\]$_DFF_P_ D )
      ( u_alpha.state_q\\[0\\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - y ( u_alpha.state_q\\[0\\]$_DFF_P_ Q ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

failures = []


def run(folder, design, *options):
    command = [sys.executable, str(SCRIPT), str(design), "--liberty", str(folder / "cells.lib"),
               "--macro-liberty", str(folder / "ram.lib"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def check(name, condition, detail=""):
    if condition:
        print(f"test_area_breakdown: {name}: pass")
    else:
        print(f"test_area_breakdown: {name}: FAIL {detail}")
        failures.append(name)


def expect_failure(folder, name, design, message, *options):
    result = run(folder, design, *options)
    check(name, result.returncode != 0 and message in result.stderr,
          f"(exit {result.returncode}, wanted '{message}', stderr: {result.stderr.strip()[-300:]})")


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def figure(rows, table, **keys):
    for row in rows:
        if row["table"] == table and all(row[key] == value for key, value in keys.items()):
            return row
    return None


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "cells.lib").write_text(CELLS)
        (folder / "ram.lib").write_text(MACRO)
        (folder / "settings.tcl").write_text(SCAN_MAP)

        # Check a good netlist
        good = folder / "good.v"
        good.write_text(NETLIST.replace("%EXTRA%", ""))
        result = run(folder, good, "--csv", str(folder / "good.csv"), "--report", str(folder / "good.txt"))
        check("good netlist runs", result.returncode == 0, result.stderr)
        if result.returncode == 0:
            rows = read_rows(folder / "good.csv")
            total = figure(rows, "total", name="standard cells")
            check("good netlist total", total is not None and total["cells"] == "8"
                  and abs(float(total["area_um2"]) - 43.0) < 1e-6, str(total))
            macro = figure(rows, "macro", name="ram_1")
            check("macro apart", macro is not None and float(macro["area_um2"]) == 100.0, str(macro))
            alpha = figure(rows, "unit", unit="u_alpha")
            check("logic by fanout", alpha is not None and alpha["cells"] == "4"
                  and float(alpha["area_um2"]) == 25.0, str(alpha))
            beta = figure(rows, "unit", unit="g_view[0].u_beta")
            check("logic by source, tie to the first unit", beta is not None and beta["cells"] == "3"
                  and float(beta["area_um2"]) == 16.0, str(beta))
            top = figure(rows, "unit", unit="top")
            check("output port logic at top", top is not None and top["cells"] == "1", str(top))
            group = figure(rows, "group", name="u_alpha.state_q")
            check("register group", group is not None and group["flops"] == "2", str(group))
            check("report written", (folder / "good.txt").read_text() == result.stdout)

        # Count flops as their scan twins
        result = run(folder, good, "--scan-swap", str(folder / "settings.tcl"), "--csv", str(folder / "scan.csv"))
        check("scan swap runs", result.returncode == 0, result.stderr)
        if result.returncode == 0:
            total = figure(read_rows(folder / "scan.csv"), "total", name="standard cells")
            check("scan swap total", total is not None and abs(float(total["area_um2"]) - 55.0) < 1e-6, str(total))
        (folder / "no_twin.tcl").write_text("array set scan_twin {\n  other_1 sdff_1\n}\n")
        expect_failure(folder, "flop without a scan twin", good, "has no scan twin",
                       "--scan-swap", str(folder / "no_twin.tcl"))

        # Check a good DEF
        good_def = folder / "good.def"
        good_def.write_text(DEF.replace("%COMPONENT%", "    - hold1 buf_1 + PLACED ( 3000 0 ) N ;\n"))
        result = run(folder, good_def, "--csv", str(folder / "def.csv"))
        check("good DEF runs", result.returncode == 0, result.stderr)
        if result.returncode == 0:
            rows = read_rows(folder / "def.csv")
            total = figure(rows, "total", name="standard cells")
            check("good DEF total", total is not None and total["cells"] == "3"
                  and float(total["area_um2"]) == 19.0, str(total))
            fill = figure(rows, "total", name="fill")
            check("fill apart", fill is not None and fill["cells"] == "1", str(fill))
            hold = figure(rows, "cross", unit="u_alpha", kind="hold repair")
            check("hold buffer kind and unit", hold is not None and hold["cells"] == "1", str(hold))

        # Fail on a master with no area
        bad = folder / "no_area.v"
        bad.write_text(NETLIST.replace("%EXTRA%", "  spare_1 _000006_ (\n    .A(n5),\n    .Y(d[0])\n  );\n"))
        expect_failure(folder, "master without area", bad, "master spare_1 has no area")
        bad = folder / "unknown_master.v"
        bad.write_text(NETLIST.replace("%EXTRA%", "  mystery_1 _000006_ (\n    .A(n5)\n  );\n"))
        expect_failure(folder, "master not in Liberty", bad, "master mystery_1 has no area in the Liberty files")

        # Fail on an instance with no path to any unit
        bad = folder / "stranded.v"
        bad.write_text(NETLIST.replace("%EXTRA%", "  nand_1 _000006_ (\n    .A(1'b0),\n    .B(1'b1),\n    .Y(n6)\n  );\n"))
        expect_failure(folder, "instance without a unit", bad, "cannot place 1 instances in a unit")

        # Fail on lines that cannot be parsed
        bad = folder / "garbled.v"
        bad.write_text(NETLIST.replace("%EXTRA%", "  nand_1 _000006_ (\n    .A(n5) ?? .B(a)\n  );\n"))
        expect_failure(folder, "garbled netlist", bad, "cannot parse")
        bad = folder / "garbled.def"
        bad.write_text(DEF.replace("%COMPONENT%", "    - hold1 ;\n"))
        expect_failure(folder, "garbled DEF component", bad, "cannot parse component")
        bad = folder / "unknown_kind.def"
        bad.write_text(DEF.replace("%COMPONENT%", "    - hold1 buf_1 + PLACED ( 3000 0 ) N ;\n    - spare7 buf_1 ;\n")
                       .replace("COMPONENTS 4", "COMPONENTS 5"))
        expect_failure(folder, "instance of no known kind", bad, "cannot tell the kind of instance spare7")
        bad = folder / "short.def"
        bad.write_text(DEF.replace("%COMPONENT%", "    - hold1 buf_1 + PLACED ( 3000 0 ) N ;\n")
                       .replace("NETS 5", "NETS 6"))
        expect_failure(folder, "DEF count mismatch", bad, "NETS declares 6 entries but 5 were read")
        expect_failure(folder, "missing input", folder / "absent.def", "cannot read DEF")

    if failures:
        print(f"AREA SCRIPT TEST FAIL: {', '.join(failures)}")
        sys.exit(1)
    print("AREA SCRIPT TEST PASS")


if __name__ == "__main__":
    main()
