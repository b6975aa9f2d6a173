#!/usr/bin/env python3
"""Static IR drop at the supply pins of the audio-bus PHY, from the top level's voltage files."""

import argparse
import math
import os
import sys

OPENROAD_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    """Points of one net's voltage file as (instance, terminal, x, y, volts), and the lines not understood.

    The file format read is the one that OpenROAD's analyze_power_grid -voltage_file writes: a header
    and one comma-separated line for each instance supply pin.
    """
    points = []
    unparsed = []
    with open(path, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split(",") != OPENROAD_HEADER:
        return points, [(1, lines[0] if lines else "")]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(OPENROAD_HEADER):
                raise ValueError
            instance, terminal, _, x, y, volts = fields
            point = (instance, terminal, float(x), float(y), float(volts))
            if not all(math.isfinite(value) for value in point[2:]):
                raise ValueError
            points.append(point)
        except ValueError:
            unparsed.append((number, line))
    return points, unparsed


def check_net(net, path, rail, supply, phy, limit_pct):
    """Drops of one net, where rail is +1 for a power net at the supply and -1 for a ground net."""
    failures = []
    if not os.path.isfile(path):
        return [f"{net}: voltage file {path} not found"]
    points, unparsed = read_voltages(path)
    for number, line in unparsed:
        failures.append(f"{net}: {path} line {number} not parsed: {line[:80]!r}")
    if not points:
        failures.append(f"{net}: {path} holds no points")
        return failures

    # Drops from the rail's own level
    nominal = supply if rail > 0 else 0.0
    drops = [(rail * (nominal - volts), volts, instance, terminal, x, y) for instance, terminal, x, y, volts in points]
    worst = max(drops)
    where = f"{worst[2]}/{worst[3]}" if worst[2] else f"({worst[4]:.2f}, {worst[5]:.2f})"
    print(f"{net}: {len(points)} points, worst drop {worst[0] * 1e3:.2f} mV ({100 * worst[0] / supply:.3f}%) at {where}")

    # A point beyond the rail's level means that the file belongs to another supply or net.
    beyond = sum(1 for drop in drops if drop[0] < -supply * 1e-3)
    if beyond:
        failures.append(f"{net}: {beyond} points lie beyond the rail's {nominal:g} V, "
                        f"so the file is not of a {supply:g} V supply")

    # PHY pins
    pins = [drop for drop in drops if drop[2] == phy]
    if not pins:
        failures.append(f"{net}: {path} has no point on a pin of {phy}")
    for drop, volts, instance, terminal, x, y in pins:
        percent = 100 * drop / supply
        print(f"{net}: {instance}/{terminal} at ({x:.2f}, {y:.2f}) {volts:.6f} V, "
              f"drop {drop * 1e3:.2f} mV ({percent:.3f}%), limit {limit_pct:g}%")
        if percent > limit_pct:
            failures.append(f"{net}: {instance}/{terminal} drops {drop * 1e3:.2f} mV, "
                            f"{percent:.2f}% of {supply:g} V, over {limit_pct:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the PHY's supply pins")
    parser.add_argument("--power", nargs=2, action="append", metavar=("NET", "FILE"), required=True,
                        help="a power net and its voltage file")
    parser.add_argument("--ground", nargs=2, action="append", metavar=("NET", "FILE"), required=True,
                        help="a ground net and its voltage file")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts, of the typical corner")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--phy", default="u_phy", help="the PHY's instance")
    args = parser.parse_args()

    failures = []
    for rail, nets in ((1, args.power), (-1, args.ground)):
        for net, path in nets:
            failures += check_net(net, path, rail, args.supply, args.phy, args.limit_pct)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_phy_ir: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
