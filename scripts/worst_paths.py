#!/usr/bin/env python3
"""Worst paths of the sign-off timing reports"""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?")


def read_paths(path):
    text = Path(path).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = next((SLACK.match(line) for line in block.splitlines() if SLACK.match(line)), None)
        if not end or not group or not slack:
            sys.exit(f"worst paths: unparsed path from {start} in {path}")

        # Stages of the data path: between the launch clock pin and the data arrival line
        lines = block.splitlines()
        arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        stages = []
        launched = False
        for line in lines[:arrival]:
            match = STAGE.match(line)
            if not match:
                continue
            delay, _, _, pin, cell = match.groups()
            if launched and cell:
                stages.append((float(delay), pin, cell))
            if pin.endswith("/CLK") or pin.endswith("/A_CLK"):
                launched = True
        # Clock latencies at the launch and capture pins, from the clock edge of each half
        edges = [index for index, line in enumerate(lines) if re.search(r"clock \S+ \((rise|fall) edge\)", line)]
        latencies = []
        for first, last in zip(edges, edges[1:] + [len(lines)]):
            edge_time = float(lines[first].split()[1]) if len(lines[first].split()) > 1 else 0.0
            for line in lines[first:last]:
                match = STAGE.match(line)
                if match and re.search(r"/(CLK|A_CLK|A_BIST_CLK)$", match.group(4)):
                    latencies.append(float(match.group(2)) - edge_time)
                    break
            else:
                latencies.append(None)
        paths.append({
            "start": start, "end": end.group(1), "group": group.group(1),
            "slack": float(slack.group(1)), "stages": stages,
            "launch": latencies[0] if latencies else None,
            "capture": latencies[1] if len(latencies) > 1 else None,
        })
    if not paths:
        sys.exit(f"worst paths: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()

    for report in args.report:
        paths = sorted(read_paths(report), key=lambda path: path["slack"])
        print(f"{report}: {len(paths)} paths read, worst {args.count}")
        for path in paths[:args.count]:
            print(f"  slack {path['slack']:+.3f} ns, group {path['group']}")
            print(f"    from {path['start']}")
            print(f"    to   {path['end']}")
            clocks = [f"{name} {value:.3f} ns" for name, value in (("launch clock", path["launch"]), ("capture clock", path["capture"])) if value is not None]
            if clocks:
                print(f"    {', '.join(clocks)}")
            largest = sorted(path["stages"], key=lambda stage: -stage[0])[:args.stages]
            for delay, pin, cell in largest:
                print(f"    {delay:.3f} ns  {pin} ({cell})")


if __name__ == "__main__":
    main()
