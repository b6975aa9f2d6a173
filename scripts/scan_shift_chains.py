#!/usr/bin/env python3
"""Chain lengths and flop lists for the scan shift testbench, from the layout's chain files."""

import argparse
import re
import sys

TOP_CHAINS = 9
TOP_CORE_CHAINS = 8
PARTITION_CHAINS = 2


def fail(message):
    print(f"scan_shift_chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Returns each chain's instances in order from scan_in."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    members = {}
    instances = set()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        # A header names the columns, so its first field is not a number
        if number == 1 and len(fields) == 3 and not fields[0].isdigit():
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            fail(f"{path}:{number}: not a line of chain, position and instance: {line!r}")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if instance in instances:
            fail(f"{path}:{number}: instance {instance} is on a chain twice")
        instances.add(instance)
        members.setdefault(chain, []).append((position, instance))

    if not members:
        fail(f"{path} lists no chain")

    # Positions count from 0 or from 1 and leave no gap
    chains = {}
    for chain, found in sorted(members.items()):
        found.sort()
        positions = [position for position, _ in found]
        first = positions[0]
        if first not in (0, 1) or positions != list(range(first, first + len(found))):
            fail(f"{path}: chain {chain} has positions {positions[0]} to {positions[-1]} with gaps or repeats")
        chains[chain] = [instance for _, instance in found]
    return chains


def flop_reference(scope, instance):
    # The chain file escapes brackets with a backslash, and the reference escapes the whole name
    name = re.sub(r"\\(.)", r"\1", instance)
    return f"{scope}.\\{name} .Q"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rnc_top", "rnc_partition"])
    parser.add_argument("partition_chains")
    parser.add_argument("top_chains", nargs="?")
    parser.add_argument("--flops", help="write the include that reads every chain flop")
    args = parser.parse_args()

    partition = read_chains(args.partition_chains)
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        fail(f"{args.partition_chains} has chains {sorted(partition)}, not 0 to {PARTITION_CHAINS - 1}")

    if args.level == "rnc_partition":
        flops = [[flop_reference("dut", name) for name in partition[k]] for k in range(PARTITION_CHAINS)]
    else:
        if args.top_chains is None:
            fail("the top needs its own chain file too")
        top = read_chains(args.top_chains)
        if sorted(top) != list(range(TOP_CHAINS)):
            fail(f"{args.top_chains} has chains {sorted(top)}, not 0 to {TOP_CHAINS - 1}")
        # Core chain i runs through its top segment and then chain i % 2 of partition i / 2
        flops = []
        for i in range(TOP_CORE_CHAINS):
            scope = f"dut.u_part{i // PARTITION_CHAINS}"
            flops.append([flop_reference("dut", name) for name in top[i]] +
                         [flop_reference(scope, name) for name in partition[i % PARTITION_CHAINS]])
        flops.append([flop_reference("dut", name) for name in top[TOP_CORE_CHAINS]])

    print(f"+scan_chains={len(flops)}")
    for chain, members in enumerate(flops):
        print(f"+scan_length{chain}={len(members)}")

    if args.flops:
        with open(args.flops, "w") as out:
            out.write("// Written from the chain files\n\n")
            out.write("task automatic read_chain_flops();\n")
            for chain, members in enumerate(flops):
                out.write(f"  held[{chain}] = new[{len(members)}];\n")
                for position, reference in enumerate(members):
                    out.write(f"  held[{chain}][{position}] = {reference};\n")
            out.write("endtask\n")


if __name__ == "__main__":
    main()
