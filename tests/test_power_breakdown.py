#!/usr/bin/env python3
"""Power script test"""

import csv
import json
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_breakdown.py"

sys.path.insert(0, str(Path(__file__).resolve().parent))
import test_area_breakdown as area_test  # noqa: E402

GATE = """\
  cell (gate_1) {
    area : 5.0;
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
}
"""
CELLS = area_test.CELLS.rstrip()[:-1] + GATE
MACRO = area_test.MACRO

DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_alpha.state_q\\[0\\]$_DFF_P_ dff_1 + PLACED ( 0 0 ) N ;
    - u_alpha.u_gate gate_1 + PLACED ( 1000 0 ) N ;
    - clkbuf_0_clk buf_1 + PLACED ( 1500 0 ) N ;
    - _000001_ nand_1 + PLACED ( 2000 0 ) N ;
    - hold1 buf_1 + PLACED ( 3000 0 ) N ;
    - u_beta.u_macro ram_1 + PLACED ( 5000 0 ) N ;
    - FILLER_0_0 fill_1 + SOURCE DIST + PLACED ( 4000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0_clk X ) ( u_alpha.u_gate CLK ) ( u_beta.u_macro CLK ) + USE CLOCK ;
    - gated ( u_alpha.u_gate GCLK ) ( u_alpha.state_q\\[0\\]$_DFF_P_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( _000001_ A ) ( _000001_ B ) ( u_alpha.u_gate GATE ) + USE SIGNAL ;
    - n1 ( _000001_ Y ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 X ) ( u_alpha.state_q\\[0\\]$_DFF_P_ D ) ( u_beta.u_macro DIN ) + USE SIGNAL ;
    - y ( u_alpha.state_q\\[0\\]$_DFF_P_ Q ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# Instance: cell, internal, switching, leakage (W)
INSTANCES = {
    "u_alpha.state_q[0]$_DFF_P_": ("dff_1", 4e-6, 1e-6, 1e-9),
    "u_alpha.u_gate": ("gate_1", 2e-6, 0.5e-6, 1e-9),
    "clkbuf_0_clk": ("buf_1", 3e-6, 6e-6, 1e-9),
    "_000001_": ("nand_1", 1e-6, 2e-6, 1e-9),
    "hold1": ("buf_1", 0.5e-6, 1e-6, 1e-9),
    "u_beta.u_macro": ("ram_1", 10e-6, 0.2e-6, 2e-9),
    "FILLER_0_0": ("fill_1", 0.0, 0.0, 0.0),
}

GROUPS = """\
GROUP sequential u_alpha.state_q[0]$_DFF_P_
GROUP sequential u_beta.u_macro
GROUP clock clkbuf_0_clk
GROUP clock u_alpha.u_gate
CLOCK clk 8e-9 1
"""

failures = []


def instance_table(instances, extra=""):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (cell, internal, switching, leakage) in instances.items():
        lines.append("\t".join([name, cell] + [repr(value) for value in
                                               (internal, switching, leakage, internal + switching + leakage)]))
    return "\n".join(lines) + "\n" + extra


def report(instances, drop=None, scale=1.0, status="pass"):
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    kinds = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    kind_of = {"dff_1": "sequential", "gate_1": "clock", "ram_1": "macro"}
    for name, (cell, internal, switching, leakage) in instances.items():
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        kind = "clock" if name.startswith("clkbuf") else kind_of.get(cell, "combinational")
        kinds[kind] += internal + switching + leakage
    figures = {"power_mw": sum(parts.values()) * 1e3 * scale}
    figures |= {f"{part}_power_mw": value * 1e3 for part, value in parts.items()}
    figures |= {f"{kind}_power_mw": value * 1e3 for kind, value in kinds.items()}
    figures["workload_ns"] = 1000.0
    if drop:
        del figures[drop]
    return json.dumps({"figures": figures, "checks": {"power": {"status": status, "figures": {}}}})


def run(folder, report_text, table_text, def_text=DEF, groups=None):
    (folder / "report.json").write_text(report_text)
    (folder / "instances.tsv").write_text(table_text)
    (folder / "final.def").write_text(def_text)
    command = [sys.executable, str(SCRIPT), str(folder / "report.json"), str(folder / "instances.tsv"),
               "--def", str(folder / "final.def"), "--liberty", str(folder / "cells.lib"),
               "--macro-liberty", str(folder / "ram.lib"), "--csv", str(folder / "power.csv")]
    if groups is not None:
        (folder / "clocks.log").write_text(groups)
        command += ["--groups", str(folder / "clocks.log")]
    return subprocess.run(command, capture_output=True, text=True)


def check(name, condition, detail=""):
    if condition:
        print(f"test_power_breakdown: {name}: pass")
    else:
        print(f"test_power_breakdown: {name}: FAIL {detail}")
        failures.append(name)


def expect_failure(folder, name, message, *arguments, **options):
    result = run(folder, *arguments, **options)
    check(name, result.returncode != 0 and message in result.stderr,
          f"(exit {result.returncode}, wanted '{message}', stderr: {result.stderr.strip()[-300:]})")


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "cells.lib").write_text(CELLS)
        (folder / "ram.lib").write_text(MACRO)
        good_report = report(INSTANCES)
        good_table = instance_table(INSTANCES)

        # Check a good run
        result = run(folder, good_report, good_table, groups=GROUPS)
        check("good run", result.returncode == 0, result.stderr)
        if result.returncode == 0:
            with open(folder / "power.csv", newline="") as handle:
                rows = list(csv.DictReader(handle))
            clock = area_test.figure(rows, "kind", kind="clock tree")
            check("clock tree holds the buffer and the gate", clock is not None and clock["cells"] == "2"
                  and abs(float(clock["total_w"]) - 11.502e-6) < 1e-12, str(clock))
            sequential = area_test.figure(rows, "kind", kind="sequential")
            check("sequential holds the flop", sequential is not None and sequential["cells"] == "1", str(sequential))
            alpha = area_test.figure(rows, "cross", unit="u_alpha", kind="combinational")
            check("logic takes the unit of its fanout", alpha is not None and alpha["cells"] == "2", str(alpha))
            macro = area_test.figure(rows, "cross", unit="u_beta", kind="macro")
            check("macro in its unit", macro is not None and abs(float(macro["total_w"]) - 10.202e-6) < 1e-12,
                  str(macro))
            check("sign-off groups agree", "none: every kind here equals" in result.stdout, result.stdout[-400:])

        # List an instance that the sign-off groups put elsewhere
        result = run(folder, good_report, good_table, groups=GROUPS.replace("GROUP clock clkbuf_0_clk\n", ""))
        check("group difference listed", result.returncode == 0 and area_test.figure(
            list(csv.DictReader(open(folder / "power.csv", newline=""))), "moved", unit="clkbuf_0_clk") is not None,
            result.stderr[-300:])

        # Fail on every bad input
        expect_failure(folder, "sum off by more than 0.1%", "more than 0.1% of power_mw",
                       report(INSTANCES, scale=1.002), good_table)
        expect_failure(folder, "missing figure", "has no figure clock_power_mw",
                       report(INSTANCES, drop="clock_power_mw"), good_table)
        expect_failure(folder, "missing power section", "has no power section",
                       json.dumps({"figures": json.loads(good_report)["figures"], "checks": {}}), good_table)
        expect_failure(folder, "power check not passed", "not pass", report(INSTANCES, status="fail"), good_table)
        expect_failure(folder, "unparsed report", "cannot parse the sign-off report", "{figures", good_table)
        expect_failure(folder, "unparsed instance line", "cannot parse", good_report,
                       good_table + "hold2\tbuf_1\t1e-6\n")
        expect_failure(folder, "figure that is not a number", "cannot parse", good_report,
                       good_table.replace("hold1\tbuf_1\t5e-07", "hold1\tbuf_1\tfive"))
        extra = dict(INSTANCES, hold9=("buf_1", 0.0, 0.0, 0.0))
        expect_failure(folder, "instance missing from the DEF", "are not in the DEF", report(extra), instance_table(extra))
        fewer = {key: value for key, value in INSTANCES.items() if key != "hold1"}
        expect_failure(folder, "DEF instance without power", "have no power", report(fewer), instance_table(fewer))
        stranded = DEF.replace("COMPONENTS 7", "COMPONENTS 8").replace(
            "END COMPONENTS", "    - _000009_ nand_1 + PLACED ( 6000 0 ) N ;\nEND COMPONENTS")
        more = dict(INSTANCES, _000009_=("nand_1", 1e-6, 0.0, 0.0))
        expect_failure(folder, "instance without a unit", "cannot place 1 instances in a unit", report(more),
                       instance_table(more), def_text=stranded)
        expect_failure(folder, "unparsed DEF", "cannot parse component", good_report, good_table,
                       def_text=DEF.replace("    - hold1 buf_1 + PLACED ( 3000 0 ) N ;", "    - hold1 ;"))
        result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "absent.json"), str(folder / "instances.tsv"),
                                 "--def", str(folder / "final.def"), "--liberty", str(folder / "cells.lib")],
                                capture_output=True, text=True)
        check("missing report", result.returncode != 0 and "cannot read the sign-off report" in result.stderr,
              result.stderr[-300:])

    if failures:
        print(f"POWER SCRIPT TEST FAIL: {', '.join(failures)}")
        sys.exit(1)
    print("POWER SCRIPT TEST PASS")


if __name__ == "__main__":
    main()
