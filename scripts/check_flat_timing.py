#!/usr/bin/env python3
"""Holds the flat timing summaries of rnc_top to zero or better slack."""

import argparse
import sys

RUNS = ("func:slow", "func:fast", "shift:slow", "shift:fast")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
GROUPS = ("core_clk", "apb_clk")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


class SummaryError(Exception):
    pass


def number(text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{text} is not a number") from None


def figures(words, start):
    """The four slack figures from name value pairs, or None for each one without paths."""
    pairs = dict(zip(words[start::2], words[start + 1::2]))
    if len(words) - start != 2 * len(FIGURES) or set(pairs) != set(FIGURES):
        raise SummaryError("wants " + ", ".join(FIGURES))
    return {name: number(pairs[name]) for name in FIGURES}


def read_summary(path, runs):
    """Adds each run of one summary file to runs, keyed by (mode, corner), and returns the lines it
    can't read."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"]
    errors = []
    run = None
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{line_number}"
        try:
            kind = words[0]
            if kind == "run":
                if len(words) != 7 or words[3] != "parasitics" or words[5] != "clocks":
                    raise SummaryError("wants run MODE CORNER parasitics KIND clocks KIND")
                key = (words[1], words[2])
                if key in runs:
                    raise SummaryError(f"{key[0]} {key[1]} appears twice")
                run = {"parasitics": words[4], "clocks": words[6], "groups": {}, "partitions": {},
                       "phy": None, "unannotated": None, "end": False}
                runs[key] = run
                continue
            if run is None:
                raise SummaryError("comes before the run line")
            if tuple(words[1:3]) != key:
                raise SummaryError(f"belongs to {' '.join(words[1:3])}, not {key[0]} {key[1]}")
            if run["end"]:
                raise SummaryError("follows the end line")
            if kind == "annotation" and len(words) == 5 and words[3] == "unannotated":
                run["unannotated"] = int(words[4])
            elif kind == "group" and len(words) > 3:
                run["groups"][words[3]] = figures(words, 4)
            elif kind == "partition" and len(words) > 3:
                run["partitions"][words[3]] = figures(words, 4)
            elif kind == "phy" and len(words) > 7 and words[3] == "pins" and words[5] == "untimed":
                run["phy"] = {"pins": int(words[4]), "untimed": int(words[6]), **figures(words, 7)}
            elif kind == "end" and len(words) == 3:
                run["end"] = True
            else:
                raise SummaryError("is not a summary line")
        except (SummaryError, ValueError) as error:
            errors.append(f"{where}: unparsed line ({error}): {line}")
    return errors


def slack_failures(label, values):
    failures = []
    for check in ("setup", "hold"):
        wns = values[f"{check}_wns"]
        tns = values[f"{check}_tns"]
        if wns is not None and wns < 0:
            failures.append(f"{label} {check} WNS {wns:.3f} ns, TNS {tns:.3f} ns")
    return failures


def judge(key, run, allow_estimate):
    name = f"{key[0]} {key[1]}"
    failures = []
    notes = []
    if run["parasitics"] != "spef" or run["clocks"] != "propagated":
        text = f"{name} has parasitics {run['parasitics']} and clocks {run['clocks']}"
        if allow_estimate:
            notes.append(f"ESTIMATE: {text}")
        else:
            failures.append(f"{text}, not extracted parasitics and a propagated tree")
    if run["parasitics"] == "spef":
        if run["unannotated"] is None:
            failures.append(f"{name} has no annotation line")
        elif run["unannotated"] > 0:
            failures.append(f"{name} has {run['unannotated']} loaded drivers without parasitics")
    for group in GROUPS:
        if group not in run["groups"]:
            failures.append(f"{name} has no {group} group")
    for group, values in run["groups"].items():
        failures += slack_failures(f"{name} {group}", values)
    for partition in PARTITIONS:
        if partition not in run["partitions"]:
            failures.append(f"{name} has no line for {partition}")
        else:
            failures += slack_failures(f"{name} {partition} boundary", run["partitions"][partition])
    phy = run["phy"]
    if phy is None:
        failures.append(f"{name} has no PHY line")
    else:
        for check in ("setup", "hold"):
            if phy[f"{check}_wns"] is None:
                failures.append(f"{name} PHY interface has no {check} path")
        failures += slack_failures(f"{name} PHY interface", phy)
        # The scan bypass leaves the PHY's reset pin without a hold check in shift, by the
        # reset constraints, so only the functional mode must time every pin both ways.
        if key[0] == "func" and phy["untimed"] > 0:
            failures.append(f"{name} PHY interface has {phy['untimed']} pins without setup or hold path")
    if not run["end"]:
        failures.append(f"{name} has no end line: the session stopped early")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--runs", default=",".join(RUNS), help="mode:corner pairs that must be present")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="judge runs without extraction or clock tree, and mark them as estimates")
    args = parser.parse_args()

    runs = {}
    failures = []
    for path in args.summaries:
        failures += read_summary(path, runs)
    notes = []
    for wanted in args.runs.split(","):
        key = tuple(wanted.split(":"))
        if key not in runs:
            failures.append(f"no summary for {key[0]} {key[1]}")
            continue
        run_failures, run_notes = judge(key, runs.pop(key), args.allow_estimate)
        failures += run_failures
        notes += run_notes
    for key in runs:
        failures.append(f"summary for {key[0]} {key[1]} was not asked for")

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: flat timing of {args.runs} at zero or better slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
