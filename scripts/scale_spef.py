#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    nets = 0
    values = 0
    in_caps = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unparsed net line: {line.strip()}")
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            target.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no net in {args.source}")
    print(f"scale_spef: {nets} nets, {values} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
