#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF of the block into a PNG file.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += sorted((sram / "lef").glob("RM_IHPSG13_1P_64x64_c2_bm_bist.lef"))
    lefs += sorted((sram / "lef").glob("RM_IHPSG13_1P_512x32_c2_bm_bist.lef"))
    if not args.def_file.exists():
        sys.exit(f"layout_picture: no such DEF {args.def_file}")

    # Frame the die with a margin for the pins
    header = args.def_file.read_text()[:100000]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
    margin = 0.02 * (die[2] - die[0])
    area = f"{die[0] - margin} {die[1] - margin} {die[2] + margin} {die[3] + margin}"

    # Draw cells, macros, pins and straps; leave out rails, signal wires and tracks
    script = [f"read_lef {lef}" for lef in lefs]
    script += [
        f"read_def {args.def_file.resolve()}",
        "gui::set_display_controls {Tracks/*} visible false",
        "gui::set_display_controls {Layers/Metal1} visible false",
        "gui::set_display_controls {Nets/Signal} visible false",
        "gui::set_display_controls {Nets/Clock} visible false",
        "gui::set_display_controls {Misc/Instances/names} visible false",
        f"save_image -area {{{area}}} -width {args.width} {args.png_file.resolve()}",
        "exit",
    ]
    args.png_file.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
        tcl = handle.name
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"layout_picture: drawing {args.def_file}")
    # Display controls take effect only in the GUI, which runs without a screen here
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-gui", tcl],
                            env=env, capture_output=True, text=True)
    os.unlink(tcl)
    if result.returncode != 0 or not args.png_file.exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: openroad drew no picture")
    print(f"layout_picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
