#!/usr/bin/env python3
"""Copy of an OpenRCX rules file with every capacitance scaled, for repair at a slow RC corner."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    # DIST lines hold distance, coupling and fringe capacitance, and resistance, except in the
    # RESOVER tables, which hold resistance alone
    section = None
    scaled = 0
    lines = []
    for number, line in enumerate(open(args.rules), start=1):
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            section = fields[2]
        elif len(fields) == 4 and fields[0][0] in "0123456789." and section in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER"):
            try:
                values = [float(field) for field in fields]
            except ValueError:
                sys.exit(f"FAIL {args.rules} line {number} not parsed: {line.strip()}")
            values[1] *= args.factor
            values[2] *= args.factor
            line = " ".join(f"{value:g}" for value in values) + "\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        sys.exit(f"FAIL no capacitance found in {args.rules}")
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"{scaled} capacitance lines scaled by {args.factor}")


if __name__ == "__main__":
    main()
