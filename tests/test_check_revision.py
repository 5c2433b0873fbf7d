#!/usr/bin/env python3
"""Metal revision check test"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_revision.py"
PLANT = ROOT / "tests" / "faults" / "plant_revision_fault.py"

LIBERTY = """\
library (tiny) {
  cell (sg13g2_tielo) { area : 7.2576; pin (L_LO) { direction : output; function : "0"; } }
  cell (sg13g2_tiehi) { area : 7.2576; pin (L_HI) { direction : output; function : "1"; } }
  cell (sg13g2_and2_1) {
    area : 9.0; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "A&B"; }
  }
  cell (sg13g2_mux2_1) {
    area : 18.0; pin (A0) { direction : input; } pin (A1) { direction : input; } pin (S) { direction : input; }
    pin (X) { direction : output; function : "(A0&!S)|(A1&S)"; }
  }
  cell (sg13g2_dfrbpq_1) {
    area : 50.0;
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""

SIZES = {"sg13g2_tielo": (1.92, [], ["L_LO"]), "sg13g2_tiehi": (1.92, [], ["L_HI"]),
         "sg13g2_and2_1": (2.4, ["A", "B"], ["X"]), "sg13g2_mux2_1": (4.8, ["A0", "A1", "S"], ["X"]),
         "sg13g2_dfrbpq_1": (14.4, ["CLK", "D"], ["Q"])}

PORTS = {"clk_trig": "INPUT", "clk_cfg": "INPUT", "select": "INPUT", "load": "INPUT", "status": "OUTPUT"}

failures = []


def lef():
    lines = ["VERSION 5.8 ;", "SITE CoreSite", "  SIZE 0.48 BY 3.78 ;", "END CoreSite"]
    for name, (width, inputs, outputs) in SIZES.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {name}")
    return "\n".join(lines + ["END LIBRARY"]) + "\n"


def design(separator="/", gap=0.0, status="FIXED", swap=False, high_load=False, port_source=None, extra=None):
    """Instances as (name, master, pins, x, y, status) for four revision bits, with faults by option"""
    instances = []
    for bit in range(4):
        status_bit = 28 + bit
        wrapper = f"u_cfg_regs.u_metal_revision_{bit}{separator}"
        revision = f"u_cfg_regs.revision[{bit}]"
        gate_input = f"u_cfg_regs.revision[{1 - bit if swap and bit < 2 else bit}]"
        response = f"u_cfg_regs.response_rdata[{status_bit}]"
        port = f"u_cfg_frontend.cfg_rdata[{status_bit}]"
        x = 40.32 + bit * 9.6
        instances += [
            (wrapper + "u_lo", "sg13g2_tielo", {"L_LO": revision}, x, 30.24, status),
            (wrapper + "u_hi", "sg13g2_tiehi", {"L_HI": "status" if high_load and bit == 3 else None},
             x + 1.92 + gap, 30.24, "FIXED"),
            (f"_{bit}0_", "sg13g2_and2_1", {"A": gate_input, "B": "select", "X": f"_{bit}1_"}, x, 60.48, "PLACED"),
            (response + "$_DFF_P_", "sg13g2_dfrbpq_1", {"CLK": "clk_trig", "D": f"_{bit}1_", "Q": response},
             x, 90.72, "PLACED"),
            (f"_{bit}2_", "sg13g2_mux2_1", {"A0": port, "A1": (port_source or response) if bit == 2 else response,
                                           "S": "load", "X": f"_{bit}3_"}, x, 120.96, "PLACED"),
            (port + "$_DFFE_PP0P_", "sg13g2_dfrbpq_1", {"CLK": "clk_cfg", "D": f"_{bit}3_", "Q": port},
             x, 151.2, "PLACED"),
        ]
    if extra:
        instances.append(extra)
    return instances


def escape(name):
    return "".join("\\" + character if character in "[]" else character for character in name)


def write_def(instances):
    nets = {}
    for name, _, pins, _, _, _ in instances:
        for pin, net in pins.items():
            if net is not None:
                nets.setdefault(net, []).append(f"( {escape(name)} {pin} )")
    for port in PORTS:
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;", f"COMPONENTS {len(instances)} ;"]
    for name, master, _, x, y, status in instances:
        lines.append(f"    - {escape(name)} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for port, direction in PORTS.items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"    - {escape(net)} {' '.join(connections)} + USE SIGNAL ;")
    return "\n".join(lines + ["END NETS", "END DESIGN"]) + "\n"


def verilog_name(name):
    return name if name.isidentifier() else f"\\{name} "


def write_netlist(instances):
    nets = sorted({net for _, _, pins, _, _, _ in instances for net in pins.values() if net} - set(PORTS))
    lines = [f"module tiny ({', '.join(PORTS)});"]
    lines += [f" {direction.lower()} {port};" for port, direction in PORTS.items()]
    lines += [f" wire {verilog_name(net)};" for net in nets]
    for name, master, pins, _, _, _ in instances:
        connections = ", ".join(f".{pin}({verilog_name(net) if net else ''})" for pin, net in pins.items())
        lines.append(f" {master} {verilog_name(name)} ({connections});")
    return "\n".join(lines + ["endmodule"]) + "\n"


def check(name, condition, detail=""):
    print(f"test_check_revision: {name}: {'pass' if condition else 'FAIL ' + detail}")
    if not condition:
        failures.append(name)


def run(folder, instances=None, files=None):
    if files is None:
        (folder / "tiny.def").write_text(write_def(instances))
        (folder / "tiny.v").write_text(write_netlist(instances))
        files = (folder / "tiny.def", folder / "tiny.v")
    command = [sys.executable, str(SCRIPT), *(str(path) for path in files if path), "--lef", str(folder / "tiny.lef"),
               "--liberty", str(folder / "tiny.lib")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, result.stdout + result.stderr


def failed_with(result, output, message):
    return (result.returncode != 0 and result.stdout.rstrip().endswith("REVISION CHECK FAIL")
            and message in output)


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "tiny.lef").write_text(lef())
        (folder / "tiny.lib").write_text(LIBERTY)

        # Good designs, with either hierarchy separator
        for separator in ("/", "."):
            result, output = run(folder, design(separator=separator))
            check(f"good with '{separator}'", result.returncode == 0
                  and result.stdout.rstrip().endswith("REVISION CHECK PASS"), output)

        # The cones traced in the DEF's own nets
        result, output = run(folder, files=(folder / "tiny.def", None))
        check("good without a netlist", result.returncode == 0
              and result.stdout.rstrip().endswith("REVISION CHECK PASS"), output)

        # The two planted faults, made from the good files
        run(folder, design())
        for fault, message in (("constant_bit", "holds ties that are not bit 0's: fault_tie_0"),
                               ("missing_tie_high", "the tie-high of bit 0 is missing")):
            planted = subprocess.run([sys.executable, str(PLANT), fault, str(folder / "tiny.def"),
                                      str(folder / "tiny.v"), str(folder / fault)], capture_output=True, text=True)
            result, output = run(folder, files=(folder / fault / "tiny.def", folder / fault / "tiny.v"))
            check(f"planted {fault}", planted.returncode == 0 and failed_with(result, output, message),
                  planted.stdout + planted.stderr + output)

        # Faults written directly
        faults = [
            ("pair apart", design(gap=0.48), "the ties of bit 0 do not abut in one row"),
            ("tie not fixed", design(status="PLACED"), "u_cfg_regs.u_metal_revision_1.u_lo is PLACED, not FIXED"),
            ("bits swapped", design(swap=True), "holds other bits' nets: u_cfg_regs.revision[1]"),
            ("tie-high with a load", design(high_load=True), "the tie-high of bit 3 drives 1 loads"),
            ("port flop off its response flop", design(port_source="u_cfg_regs.response_rdata[31]"),
             "does not reach the response flop of STATUS[30]"),
            ("unknown master", design(extra=("_99_", "sg13g2_nand9_1", {"A": "select"}, 0.0, 0.0, "PLACED")),
             "cannot check"),
            ("revision bit beyond four", design(extra=("u_cfg_regs.u_metal_revision_4/u_lo", "sg13g2_tielo",
                                                       {"L_LO": None}, 0.0, 0.0, "FIXED")),
             "names a revision bit beyond the 4 expected"),
        ]
        for label, instances, message in faults:
            result, output = run(folder, instances)
            check(label, failed_with(result, output, message), output)

        # A missing netlist
        result, output = run(folder, files=(folder / "tiny.def", folder / "missing.v"))
        check("missing netlist", failed_with(result, output, "cannot check"), output)

    if failures:
        sys.exit(f"test_check_revision: {len(failures)} failed: {', '.join(failures)}")
    print("test_check_revision: all passed")


if __name__ == "__main__":
    main()
