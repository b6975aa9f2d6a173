#!/usr/bin/env python3
"""Bad partition chain file: two neighbours in chain 0 trade places, with the netlist unchanged."""

import shutil
import sys

CHAIN = 0
POSITION = 99


def main():
    part_netlist, top_netlist, part_chains, top_chains, out_dir = sys.argv[1:6]

    lines = open(part_chains).read().splitlines()
    found = {}
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0].strip() == str(CHAIN) and fields[1].strip().isdigit():
            found[int(fields[1])] = index
    first = min(found)
    rows = [found[first + POSITION], found[first + POSITION + 1]]
    names = [lines[row].split("\t")[2] for row in rows]
    for row, name in zip(rows, reversed(names)):
        chain, position, _ = lines[row].split("\t")
        lines[row] = f"{chain}\t{position}\t{name}"
    print(f"{names[0]} and {names[1]} trade places")

    open(f"{out_dir}/rnc_partition_chains.tsv", "w").write("\n".join(lines) + "\n")
    shutil.copyfile(part_netlist, f"{out_dir}/rnc_partition.v")
    shutil.copyfile(top_netlist, f"{out_dir}/rnc_top.v")
    shutil.copyfile(top_chains, f"{out_dir}/rnc_top_chains.tsv")


if __name__ == "__main__":
    main()
