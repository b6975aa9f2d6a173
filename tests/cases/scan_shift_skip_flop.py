#!/usr/bin/env python3
"""Bad partition netlist: chain 1 skips the flop before its middle one, so it is one flop short."""

import re
import shutil
import sys

CHAIN = 1


def instance_span(text, name):
    # The chain file escapes brackets with a backslash, the netlist escapes the whole name
    escaped = re.escape(re.sub(r"\\(.)", r"\1", name))
    match = re.search(rf"^\s*sg13g2_\w+\s+\\?{escaped}\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"instance {name} is not in the netlist")
    return match


def main():
    part_netlist, top_netlist, part_chains, top_chains, out_dir = sys.argv[1:6]
    text = open(part_netlist).read()

    rows = [line.split("\t") for line in open(part_chains).read().splitlines()]
    rows = [row for row in rows if len(row) == 3 and row[0].strip().isdigit()]
    chain = sorted((int(row[1]), row[2].strip()) for row in rows if row[0].strip() == str(CHAIN))
    middle = len(chain) // 2
    skipped = instance_span(text, chain[middle - 1][1])
    target = instance_span(text, chain[middle][1])

    skipped_scan_in = re.search(r"\.SCD\(([^()]*)\)", skipped.group(0)).group(1)
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({skipped_scan_in})", target.group(0))
    print(f"{chain[middle][1]} takes the scan input of {chain[middle - 1][1]}")

    open(f"{out_dir}/rnc_partition.v", "w").write(text[:target.start()] + body + text[target.end():])
    shutil.copyfile(top_netlist, f"{out_dir}/rnc_top.v")
    shutil.copyfile(part_chains, f"{out_dir}/rnc_partition_chains.tsv")
    shutil.copyfile(top_chains, f"{out_dir}/rnc_top_chains.tsv")


if __name__ == "__main__":
    main()
