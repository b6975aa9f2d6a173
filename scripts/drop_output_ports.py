#!/usr/bin/env python3
"""Copy of a netlist whose top module has the named output ports turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"FAIL port {port} is not a port of {args.top}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              flags=re.M)
        if count != 1:
            sys.exit(f"FAIL port {port} of {args.top} has {count} output declarations")

    module = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
