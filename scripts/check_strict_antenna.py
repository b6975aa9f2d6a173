#!/usr/bin/env python3
"""Process antenna ratios of a GDS, by layer, without credit for a driver that only a higher metal joins."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck gives a gate the diode credit of any diffusion on its net, once every metal is connected.
# A partition's abstract hides its drivers from the router's antenna check, so we judge each metal with
# only the diodes that the layers up to it reach, as the charge builds while that metal is etched.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\) / area", r"area(d) > 0.16 ? 0 : area(#{var}) / area"),
]
MINIMUM_RULES = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2", "Ant.d_Via1"]


def write_deck(kit_deck, path):
    """The strict copy of the kit's antenna deck, with each edit applied exactly once."""
    with open(kit_deck, encoding="utf-8") as stream:
        text = stream.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match, new=replacement: new, text)
        if count != 1:
            return f"the kit's deck has {count} places for the edit of {pattern!r}, not one"
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        return f"the kit's deck sets script_dir {count} times, not once"
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)
    return None


def read_report(path):
    """Rule names of the report's categories, and its violations as (rule, cell) pairs."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    items = root.find("items")
    violations = []
    if items is not None:
        for item in items.findall("item"):
            violations.append((item.findtext("category", "").strip("'"), item.findtext("cell", "")))
    return rules, violations


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    failures = []
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "strict_antenna.lyrdb")
    log = os.path.join(args.work, "strict_antenna.log")
    if os.path.exists(report):
        os.remove(report)

    if not os.path.isfile(kit_deck):
        failures.append(f"the kit's antenna deck {kit_deck} not found")
    elif not os.path.isfile(args.gds):
        failures.append(f"GDS {args.gds} not found")
    else:
        problem = write_deck(kit_deck, deck)
        if problem:
            failures.append(problem)

    if not failures:
        command = [args.klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(log, "w", encoding="utf-8") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False).returncode
        if status != 0:
            failures.append(f"the deck stopped with exit status {status} (log {log})")
        elif not os.path.isfile(report):
            failures.append(f"the deck wrote no report (log {log})")

    if not failures:
        try:
            rules, violations = read_report(report)
        except ElementTree.ParseError as error:
            failures.append(f"report {report} not parsed: {error}")
        else:
            missing = [rule for rule in MINIMUM_RULES if rule not in rules]
            if missing:
                failures.append(f"report {report} lacks the rules {', '.join(missing)}")
            counts = {}
            for rule, _ in violations:
                counts[rule] = counts.get(rule, 0) + 1
            print(f"{args.top}: {len(rules)} rules judged, {len(violations)} violations")
            for rule in sorted(counts):
                failures.append(f"{rule}: {counts[rule]} violations")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_strict_antenna: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
