#!/usr/bin/env python3
"""The kit's KLayout DRC deck on a whole GDS, run by the kit's own driver, without its extra and density rules.

This stands in for the sign-off's DRC of the top, which does not end on a machine of 47 GB (runs/r12).
The deck's tables are named from the kit's rule deck folders, as the driver names them. The two well
tables, which hold the whole die's wells in deep mode, run alone one after the other; the other tables
run in parts side by side, each with a pinned thread count for the tables that the deck tiles. It
passes only when every table's log ends, each run of the driver wrote its report, the reports name
every rule of MINIMUM_RULES and at least MINIMUM_RULE_COUNT rules, and no rule has a marker, with one
exception: an offgrid marker that the deck reports in a cell of the kit's SRAM layouts is printed as a
note and not counted, since the kit's own SRAM GDS carries Metal1 pin shapes off the 5 nm grid (runs/r13)
and the sign-off takes a cell whose layout is the kit's as right.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Rules that any full run of the deck judges: front end, contacts, each metal and via, and the top metals
MINIMUM_RULES = ["Act.a", "Gat.a", "Cnt.a", "M1.b", "V1.a", "M5.b", "TV1.a", "TM1.a", "TV2.a", "TM2.a"]
# The kit's deck on this machine judges 590 rules without its extra and density rules
MINIMUM_RULE_COUNT = 590
# The deck's rule folders, read as the kit's driver reads them
DECK_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
# Cells of the kit's SRAM layouts, by the kit's names, whose offgrid markers are noted and not counted
KIT_SRAM_CELL = re.compile(r"RM_IHPSG13_1P_")
# Tables that run alone, one after the other, since each holds the whole die's wells in deep mode
ALONE = ["nwell", "nbulay"]


def read_report(path):
    """Rule names of the report's categories, and its markers as a count for each rule and cell."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    counts = {}
    items = root.find("items")
    if items is not None:
        for item in items.findall("item"):
            key = (item.findtext("category", "").strip("'"), item.findtext("cell", "").strip("'"))
            counts[key] = counts.get(key, 0) + 1
    return rules, counts


def deck_tables(drc_dir):
    """The deck's table names, as the kit's driver names them from its rule files."""
    tables = []
    for folder in DECK_FOLDERS:
        for path in sorted(glob.glob(os.path.join(drc_dir, "rule_decks", folder, "*.drc"))):
            parts = os.path.splitext(os.path.basename(path))[0].split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else "_".join(parts))
    return tables


def run_driver(args, driver, gds, run_dir, tables, parts, log, deadline):
    """One run of the kit's driver on the given tables; its failures, the rules it judged and its markers."""
    failures = []
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*")):
        os.remove(old)
    command = [args.python, driver, f"--path={gds}", f"--topcell={args.top}", f"--mp={parts}",
               f"--density_thr={args.threads}", f"--run_dir={run_dir}", "--disable_extra_rules", "--no_density",
               "--run_mode=deep"] + [f"--table={table}" for table in tables]
    status = None
    started = time.time()
    with open(log, "w", encoding="utf-8") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False,
                                    timeout=max(deadline - time.time(), 1.0)).returncode
        except subprocess.TimeoutExpired:
            failures.append(f"the tables {', '.join(tables)} had not ended within {args.timeout} hours (log {log})")
            return failures, [], {}
    print(f"{' '.join(tables) if len(tables) <= 3 else f'{len(tables)} tables'}: driver exit status {status}, "
          f"{(time.time() - started) / 60:.0f} minutes")
    # The driver runs each table in a part of its own and removes the part's report once merged; a part
    # that stopped has no closing line in its log
    for table in tables:
        table_logs = glob.glob(os.path.join(run_dir, f"*_{table}.log"))
        if len(table_logs) != 1:
            failures.append(f"the driver logged the table {table} {len(table_logs)} times, not once (log {log})")
            continue
        with open(table_logs[0], encoding="utf-8", errors="replace") as stream:
            if not re.search(r"KLayout DRC run for tables '[^']*' completed in", stream.read()):
                failures.append(f"the table {table} did not end (log {table_logs[0]})")
    # The driver merges the reports of several tables into one; a single table's report stays as it is
    pattern = "*_full.lyrdb" if len(tables) > 1 else f"*_{tables[0]}.lyrdb"
    reports = sorted(glob.glob(os.path.join(run_dir, pattern)))
    if len(reports) != 1:
        failures.append(f"the driver wrote {len(reports)} reports {pattern}, not one (exit status {status}, log {log})")
        return failures, [], {}
    try:
        rules, counts = read_report(reports[0])
    except ElementTree.ParseError as error:
        failures.append(f"report {reports[0]} not parsed: {error}")
        return failures, [], {}
    # The driver exits with 1 when it finds markers; any other failure without markers is a fault
    if status != 0 and not counts:
        failures.append(f"the driver exited with status {status} and no markers (log {log})")
    return failures, rules, counts


def main():
    parser = argparse.ArgumentParser(description="The kit's DRC deck on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--work", required=True, help="folder for the driver's reports and logs")
    parser.add_argument("--parts", type=int, default=6, help="tables run side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each table that the deck tiles")
    parser.add_argument("--python", default="python3", help="a Python with the klayout module")
    parser.add_argument("--timeout", type=float, default=4.0, help="hours before the run counts as failed")
    args = parser.parse_args()

    failures = []
    drc_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    driver = os.path.join(drc_dir, "run_drc.py")
    gds = os.path.abspath(args.gds)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    if not os.path.isfile(driver):
        failures.append(f"the kit's DRC driver {driver} not found")
    elif not os.path.isfile(gds):
        failures.append(f"GDS {args.gds} not found")

    if not failures:
        tables = deck_tables(drc_dir)
        missing_alone = [table for table in ALONE if table not in tables]
        if not tables or missing_alone:
            failures.append(f"the deck's folders in {drc_dir} name {len(tables)} tables, "
                            f"without {', '.join(missing_alone) or 'any'}")
        else:
            print(f"{args.top}: {len(tables)} tables in the deck")
            runs = [("tables", [table for table in tables if table not in ALONE], args.parts)]
            runs += [(table, [table], 1) for table in ALONE]
            deadline = time.time() + args.timeout * 3600
            all_rules = set()
            all_counts = {}
            for name, run_tables, parts in runs:
                run_failures, rules, counts = run_driver(args, driver, gds, os.path.join(work, f"run_{name}"),
                                                         run_tables, parts, os.path.join(work, f"{name}.log"),
                                                         deadline)
                failures += run_failures
                all_rules.update(rules)
                for rule, count in counts.items():
                    all_counts[rule] = all_counts.get(rule, 0) + count
            missing = [rule for rule in MINIMUM_RULES if rule not in all_rules]
            if missing:
                failures.append(f"the reports lack the rules {', '.join(missing)}")
            if len(all_rules) < MINIMUM_RULE_COUNT:
                failures.append(f"the reports judge {len(all_rules)} rules, fewer than {MINIMUM_RULE_COUNT}")
            print(f"{args.top}: {len(all_rules)} rules judged, {sum(all_counts.values())} markers")
            counted = {}
            for (rule, cell), count in sorted(all_counts.items()):
                if rule.endswith("_Offgrid") and KIT_SRAM_CELL.match(cell):
                    print(f"note: {rule}: {count} markers in the kit's SRAM cell {cell}, not counted")
                else:
                    counted[rule] = counted.get(rule, 0) + count
            for rule in sorted(counted):
                failures.append(f"{rule}: {counted[rule]} markers")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_kit_drc: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
