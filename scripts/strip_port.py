#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an inner wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as text:
        body = text.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", body, re.S)
    if not header:
        sys.exit(f"strip_port: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"strip_port: {args.netlist} has no port {args.port}")
    kept = ",\n    ".join(port for port in ports if port != args.port)
    body = body[:header.start(1)] + kept + body[header.end(1):]
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(args.port)}\s*;",
                          rf"\1wire\2{args.port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {args.port}")
    with open(args.output, "w") as text:
        text.write(body)


if __name__ == "__main__":
    main()
