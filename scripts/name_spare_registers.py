#!/usr/bin/env python3
"""Give a spare flop that an ECO wired the name that synthesis gives its register."""

import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$\[\].]*)(\s*\()(.*?\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)")


def record_instances(path):
    with open(path) as text:
        lines = [line for line in text if not line.startswith("# generated-by")]
    header = lines[0].lstrip("# ").rstrip("\n").split("\t")
    rows = csv.DictReader(lines[1:], fieldnames=header, delimiter="\t")
    return {row["instance"]: row["source"] for row in rows if row["fate"] == "kept"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist copy, rewritten in place")
    parser.add_argument("record", help="register record of a synthesis of the same RTL")
    args = parser.parse_args()

    with open(args.netlist) as text:
        body = text.read()
    names = set()
    wired = []
    for match in INSTANCE.finditer(body):
        name = match.group(4).lstrip("\\")
        names.add(name)
        pins = dict(PIN.findall(match.group(6)))
        flop = "CLK" in pins and "D" in pins
        if flop and name.startswith("spare_") and (pins.get("Q") or pins.get("QN")):
            wired.append(match)

    registers = record_instances(args.record)
    missing = sorted(instance for instance in registers if instance not in names)
    if not wired:
        return
    if len(wired) != 1 or len(missing) != 1:
        print(f"name_spare_registers: {len(wired)} wired spare flops and {len(missing)} registers "
              f"missing from the netlist, left unnamed")
        return

    match = wired[0]
    new_name = f"\\{missing[0]} "
    body = body[:match.start(4)] + new_name + body[match.end(4):]
    with open(args.netlist, "w") as text:
        text.write(body)
    print(f"name_spare_registers: {match.group(4)} named {missing[0]} ({registers[missing[0]]})")


if __name__ == "__main__":
    sys.exit(main())
