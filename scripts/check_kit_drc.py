#!/usr/bin/env python3
"""The kit's KLayout DRC deck on a whole GDS, run by the kit's own driver, without its extra and density rules.

This stands in for the sign-off's DRC of the top, which does not end on a machine of 47 GB (runs/r12).
It passes only when the driver wrote its merged report, the report names every rule of MINIMUM_RULES,
and no rule has a marker.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Rules that any full run of the deck judges: front end, contacts, each metal and via, and the top metals
MINIMUM_RULES = ["Act.a", "Gat.a", "Cnt.a", "M1.b", "V1.a", "M5.b", "TV1.a", "TM1.a", "TV2.a", "TM2.a"]
# The kit's deck on this machine judges 590 rules without its extra and density rules
MINIMUM_RULE_COUNT = 590


def read_report(path):
    """Rule names of the report's categories, and its markers as a count for each rule."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    counts = {}
    items = root.find("items")
    if items is not None:
        for item in items.findall("item"):
            rule = item.findtext("category", "").strip("'")
            counts[rule] = counts.get(rule, 0) + 1
    return rules, counts


def main():
    parser = argparse.ArgumentParser(description="The kit's DRC deck on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--work", required=True, help="folder for the driver's reports and logs")
    parser.add_argument("--parts", type=int, default=8, help="parts of the deck run side by side")
    parser.add_argument("--python", default="python3", help="a Python with the klayout module")
    parser.add_argument("--timeout", type=float, default=4.0, help="hours before the run counts as failed")
    args = parser.parse_args()

    failures = []
    driver = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "run_drc.py")
    gds = os.path.abspath(args.gds)
    work = os.path.abspath(args.work)
    run_dir = os.path.join(work, "run")
    log = os.path.join(work, "kit_drc.log")
    os.makedirs(work, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*")):
        os.remove(old)

    if not os.path.isfile(driver):
        failures.append(f"the kit's DRC driver {driver} not found")
    elif not os.path.isfile(gds):
        failures.append(f"GDS {args.gds} not found")

    status = None
    if not failures:
        command = [args.python, driver, f"--path={gds}", f"--topcell={args.top}", f"--mp={args.parts}",
                   f"--run_dir={run_dir}", "--disable_extra_rules", "--no_density", "--run_mode=deep"]
        with open(log, "w", encoding="utf-8") as stream:
            try:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False,
                                        timeout=args.timeout * 3600).returncode
            except subprocess.TimeoutExpired:
                failures.append(f"the deck had not ended after {args.timeout} hours (log {log})")

    if not failures:
        # The driver runs the deck in parts, one table of rules each, and merges their reports; a part
        # that stopped has no closing line in its log
        table_logs = [path for path in sorted(glob.glob(os.path.join(run_dir, "*.log")))
                      if not os.path.basename(path).startswith("drc_run_")]
        if not table_logs:
            failures.append(f"the driver logged no part of the deck (exit status {status}, log {log})")
        for table_log in table_logs:
            with open(table_log, encoding="utf-8", errors="replace") as stream:
                if not re.search(r"KLayout DRC run for tables '[^']*' completed in", stream.read()):
                    failures.append(f"the part of the deck logged in {table_log} did not end")
        reports = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb")))
        if len(reports) != 1:
            failures.append(f"the driver wrote {len(reports)} merged reports, not one (exit status {status}, log {log})")
        else:
            try:
                rules, counts = read_report(reports[0])
            except ElementTree.ParseError as error:
                failures.append(f"report {reports[0]} not parsed: {error}")
            else:
                missing = [rule for rule in MINIMUM_RULES if rule not in rules]
                if missing:
                    failures.append(f"report {reports[0]} lacks the rules {', '.join(missing)}")
                if len(rules) < MINIMUM_RULE_COUNT:
                    failures.append(f"report {reports[0]} judges {len(rules)} rules, fewer than {MINIMUM_RULE_COUNT}")
                markers = sum(counts.values())
                print(f"{args.top}: {len(rules)} rules judged, {markers} markers, driver exit status {status}")
                for rule in sorted(counts):
                    failures.append(f"{rule}: {counts[rule]} markers")
                # The driver exits with 1 when it finds markers; any other failure without markers is a fault
                if status != 0 and not counts:
                    failures.append(f"the driver exited with status {status} and no markers (log {log})")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_kit_drc: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
