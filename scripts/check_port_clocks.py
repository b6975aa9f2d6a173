#!/usr/bin/env python3
"""Clock arrivals at the registers on both sides of each partition port, from flat timing."""

import argparse
import sys

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
SIDES = ("inside", "top")

# The sign-off holds registers on port paths within 3% of the period or 500 ps of the mean at a
# level that holds macros, whichever is wider. At the 8 ns core period that is 500 ps.
LIMIT_PS = 500.0


class ReportError(Exception):
    pass


def arrival(text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{text} is not an arrival") from None


def read_report(path, corners):
    """Adds the corner of one port clock report to corners, and returns the lines it can't read."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"]
    errors = []
    corner = None
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            kind = words[0]
            if kind == "run" and len(words) == 5 and words[3] == "clocks":
                if words[2] in corners:
                    raise ReportError(f"corner {words[2]} appears twice")
                corner = {"name": words[2], "clocks": words[4], "mean": None, "ports": [],
                          "registers": {}, "end": False}
                corners[words[2]] = corner
            elif corner is None:
                raise ReportError("comes before the run line")
            elif corner["end"]:
                raise ReportError("follows the end line")
            elif kind == "mean" and len(words) == 3:
                corner["mean"] = arrival(words[2])
            elif kind == "port" and len(words) == 7 and words[3] == "inside" and words[5] == "top":
                corner["ports"].append((words[1], words[2], int(words[4]), int(words[6])))
            elif kind == "register" and len(words) == 5 and words[2] in SIDES:
                registers = corner["registers"].setdefault(words[1], {side: {} for side in SIDES})
                registers[words[2]][words[3]] = arrival(words[4])
            elif kind == "end" and len(words) == 3 and words[2] == corner["name"]:
                corner["end"] = True
            else:
                raise ReportError("is not a port clock line")
        except (ReportError, ValueError) as error:
            errors.append(f"{path}:{line_number}: unparsed line ({error}): {line}")
    return errors


def judge(corner, limit_ps):
    name = corner["name"]
    failures = []
    lines = []
    if corner["clocks"] != "propagated":
        return [f"{name} has clocks {corner['clocks']}: no tree to judge"], lines
    mean = corner["mean"]
    if mean is None:
        failures.append(f"{name} has no mean clock arrival")
    for partition, port, inside, top in corner["ports"]:
        for side, count in (("inside", inside), ("top", top)):
            if count == 0:
                failures.append(f"{name} {partition} {port} has no register {side}")
    for partition in PARTITIONS:
        registers = corner["registers"].get(partition, {side: {} for side in SIDES})
        empty = [side for side in SIDES if not registers[side]]
        for side in empty:
            failures.append(f"{name} {partition} has no port registers {side}")
        if empty:
            continue
        if not any(port[0] == partition for port in corner["ports"]):
            failures.append(f"{name} {partition} has no port lines")
        missing = [pin for side in SIDES for pin, time in registers[side].items() if time is None]
        for pin in missing:
            failures.append(f"{name} {partition} {pin} has no clock arrival")
        if missing or mean is None:
            continue
        times = {side: list(registers[side].values()) for side in SIDES}
        every = times["inside"] + times["top"]
        average = sum(every) / len(every)
        skew = max(every) - min(every)
        lines.append(f"{name} {partition}: insertion mean {average:.3f} min {min(every):.3f} max {max(every):.3f} ns, "
                     f"skew {skew * 1000:.0f} ps, inside mean {sum(times['inside']) / len(times['inside']):.3f} ns "
                     f"({len(times['inside'])}), top mean {sum(times['top']) / len(times['top']):.3f} ns "
                     f"({len(times['top'])})")
        offsets = sorted(((abs(time - mean) * 1000, pin) for side in SIDES for pin, time in registers[side].items()),
                         reverse=True)
        over = [offset for offset, _ in offsets if offset > limit_ps]
        if over:
            offset, pin = offsets[0]
            failures.append(f"{name} {partition} has {len(over)} of {len(offsets)} port registers over "
                            f"{limit_ps:.0f} ps from the mean arrival {mean:.3f} ns, worst {pin} at {offset:.0f} ps")
    if not corner["end"]:
        failures.append(f"{name} has no end line: the session stopped early")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be present")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS, help="largest distance from the mean arrival")
    args = parser.parse_args()

    corners = {}
    failures = []
    for path in args.reports:
        failures += read_report(path, corners)
    for wanted in args.corners.split(","):
        if wanted not in corners:
            failures.append(f"no port clock report for corner {wanted}")
            continue
        corner_failures, lines = judge(corners.pop(wanted), args.limit_ps)
        failures += corner_failures
        for line in lines:
            print(line)
    for name in corners:
        failures.append(f"port clock report for corner {name} was not asked for")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: port registers of every partition within {args.limit_ps:.0f} ps of the mean clock arrival "
          f"at {args.corners}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
