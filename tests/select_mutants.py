#!/usr/bin/env python3
"""Mutants of the BIST select hold"""

import json
import pathlib
import shutil
import subprocess
import sys
import time

WORK = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/select_mutants")
RUNS = ["workload", "regs", "reset_trig", "reset_cfg", "reset_min", "handshake", "protocol",
        "bist", "bist_table", "corners", "split"]

SELECT = "bist_active <= bist_en && (bist_active || !table_sample);"
SAMPLE = """  always_ff @(posedge clk) begin
    if (rst_sync) begin
      table_sample <= 1'b0;
    end else begin
      table_sample <= (|gain_cfg_en) || (|atten_cfg_en);
    end
  end
"""
HOLD = "table_sample <= (|gain_cfg_en) || (|atten_cfg_en);"


def from_state(state):
    return f"  assign table_sample = (state == {state});\n"


MUTANTS = [
    ("drop_active", "bist_if.sv", SELECT, "bist_active <= bist_en && !table_sample;"),
    ("drop_sample", "bist_if.sv", SELECT, "bist_active <= bist_en && bist_active;"),
    ("invert_sample", "bist_if.sv", SELECT, "bist_active <= bist_en && (bist_active || table_sample);"),
    ("or_to_and", "bist_if.sv", SELECT, "bist_active <= bist_en && (bist_active && !table_sample);"),
    ("and_to_or", "bist_if.sv", SELECT, "bist_active <= bist_en || (bist_active || !table_sample);"),
    ("sample_0", "cfg_regs.sv", HOLD, "table_sample <= 1'b0;"),
    ("sample_1", "cfg_regs.sv", HOLD, "table_sample <= 1'b1;"),
    ("sample_gain", "cfg_regs.sv", HOLD, "table_sample <= (|gain_cfg_en);"),
    ("sample_atten", "cfg_regs.sv", HOLD, "table_sample <= (|atten_cfg_en);"),
    ("sample_state", "cfg_regs.sv", SAMPLE, from_state("SAMPLE")),
    ("sample_issue", "cfg_regs.sv", SAMPLE, from_state("ISSUE")),
    ("sample_capture", "cfg_regs.sv", SAMPLE, from_state("CAPTURE")),
    ("sample_decode", "cfg_regs.sv", SAMPLE, from_state("DECODE")),
    ("sample_respond", "cfg_regs.sv", SAMPLE, from_state("RESPOND")),
    ("sample_idle", "cfg_regs.sv", SAMPLE, from_state("IDLE")),
]


def run_passes(model, folder, run):
    log = folder / f"{run}.log"
    try:
        result = subprocess.run([str(model), f"+test={run}", "+seed=1", "+period_ns=8"],
                                capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "timed out\n"
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts


def main():
    files = json.load(open("design.json"))["files"]
    survivors = []
    for name, source, old, new in MUTANTS:
        start = time.time()
        folder = WORK / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree("rtl", folder / "rtl")

        # Plant the mutant
        path = folder / "rtl" / source
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"select_mutants: {name}: the line to change is not in rtl/{source} once")
        path.write_text(text.replace(old, new))

        # Build the bench on it and run every run
        rtl = " ".join(str(folder / f) for f in files)
        build = subprocess.run(["make", "-s", "-f", "tb/bench.mk", "bench-build", f"BENCH_DIR={folder}",
                                f"BENCH_RTL={rtl}"], capture_output=True, text=True)
        if build.returncode != 0:
            sys.exit(f"select_mutants: {name}: the bench did not build\n{build.stdout}{build.stderr}")
        model = folder / "obj" / "Vmacroom_ecf_tb"
        failing = [run for run in RUNS if not run_passes(model, folder, run)]
        print(f"select_mutants: {name:15s} failing runs: {' '.join(failing) or 'none'} "
              f"({time.time() - start:.0f} s)", flush=True)
        if not failing:
            survivors.append(name)

    if survivors:
        print(f"select_mutants: FAIL, survivors: {' '.join(survivors)}")
        sys.exit(1)
    print(f"select_mutants: pass, {len(MUTANTS)} of {len(MUTANTS)} caught")


if __name__ == "__main__":
    main()
