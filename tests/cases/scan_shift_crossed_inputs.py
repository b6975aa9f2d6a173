#!/usr/bin/env python3
"""Bad top netlist: the first flops of chains 2 and 3 take each other's scan input."""

import re
import shutil
import sys

CHAINS = (2, 3)


def instance_span(text, name):
    # The chain file escapes brackets with a backslash, the netlist escapes the whole name
    escaped = re.escape(re.sub(r"\\(.)", r"\1", name))
    match = re.search(rf"^\s*sg13g2_\w+\s+\\?{escaped}\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"instance {name} is not in the netlist")
    return match


def main():
    part_netlist, top_netlist, part_chains, top_chains, out_dir = sys.argv[1:6]
    text = open(top_netlist).read()

    rows = [line.split("\t") for line in open(top_chains).read().splitlines()]
    rows = [row for row in rows if len(row) == 3 and row[0].strip().isdigit()]
    firsts = []
    for chain in CHAINS:
        members = sorted((int(row[1]), row[2].strip()) for row in rows if row[0].strip() == str(chain))
        firsts.append(instance_span(text, members[0][1]))
    scan_ins = [re.search(r"\.SCD\(([^()]*)\)", first.group(0)).group(1) for first in firsts]

    # Edit the later instance first so that the earlier one's offsets still hold
    edits = sorted(zip(firsts, reversed(scan_ins)), key=lambda edit: edit[0].start(), reverse=True)
    for first, scan_in in edits:
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({scan_in})", first.group(0))
        text = text[:first.start()] + body + text[first.end():]
        print(f"{first.group(0).split()[1]} takes {scan_in}")

    open(f"{out_dir}/rnc_top.v", "w").write(text)
    shutil.copyfile(part_netlist, f"{out_dir}/rnc_partition.v")
    shutil.copyfile(part_chains, f"{out_dir}/rnc_partition_chains.tsv")
    shutil.copyfile(top_chains, f"{out_dir}/rnc_top_chains.tsv")


if __name__ == "__main__":
    main()
