#!/usr/bin/env python3
"""Bad partition netlist: the BIST fail flag of fxh0 loses its reset."""

import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")
OUTPUT_PINS = ("Q", "X", "Y")


def main():
    part_netlist, top_netlist, out_dir = sys.argv[1:4]
    text = open(part_netlist).read()

    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    def flop_behind(net):
        while net in drivers and PASS_THROUGH.fullmatch(drivers[net][0].group(1)):
            net = drivers[net][1]["A"]
        if net not in drivers or "RESET_B" not in drivers[net][1]:
            sys.exit(f"no flop with a reset drives {net}")
        return drivers[net]

    # The port flop only copies the collar's flag each cycle, so the flag itself loses its reset
    port_flop, port_pins = flop_behind("bist_fail[0]")
    flag, flag_pins = flop_behind(port_pins["D"])
    body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", flag.group(0))
    print(f"reset of {flag.group(2).strip()} tied high, behind {port_flop.group(2).strip()}")

    open(f"{out_dir}/rnc_partition.v", "w").write(text[:flag.start()] + body + text[flag.end():])
    shutil.copyfile(top_netlist, f"{out_dir}/rnc_top.v")


if __name__ == "__main__":
    main()
