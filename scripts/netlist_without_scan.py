#!/usr/bin/env python3
"""Copy of a netlist without its scan paths, for the equivalence check against the RTL."""

import argparse
import re
import sys


def connection_span(text, start):
    """End of the parenthesized connection that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL unbalanced parentheses in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[], help="output port of the top to turn into a wire")
    parser.add_argument("--tie-block-input", action="append", default=[], metavar="MODULE.PIN",
                        help="input pin of every instance of a block to tie low")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Scan outputs of the top
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"FAIL port {port} is not a port of {args.top}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              flags=re.M)
        if count != 1:
            sys.exit(f"FAIL port {port} of {args.top} has {count} output declarations")

    # Scan inputs of the blocks
    for item in args.tie_block_input:
        module, pin = item.split(".")
        instances = list(re.finditer(r"^\s*%s\s+(\S+)\s*\(" % re.escape(module), body, re.M))
        if not instances:
            sys.exit(f"FAIL no instance of {module} in {args.top}")
        for instance in reversed(instances):
            close = connection_span(body, instance.end() - 1)
            cell = body[instance.start():close]
            found = re.search(r"\.%s\(" % re.escape(pin), cell)
            if not found:
                sys.exit(f"FAIL {instance.group(1)} has no pin {pin}")
            pin_end = connection_span(cell, found.end() - 1)
            nets = cell[found.end():pin_end - 1].strip()
            width = len(nets.strip("{}").split(",")) if nets.startswith("{") else 1
            cell = cell[:found.end()] + f"{width}'b" + "0" * width + ")" + cell[pin_end:]
            body = body[:instance.start()] + cell + body[close:]

    module = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
