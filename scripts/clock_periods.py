#!/usr/bin/env python3
"""Write the clock entries of design.json and designs/car_tile.json from constraints/clocks.tcl."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGNS = ["design.json", "designs/car_tile.json"]


def read_periods(path):
    """Evaluate the plain 'set' lines of the clocks file (ps)."""
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\d+)", line)
            if match:
                values[match.group(1)] = int(match.group(2))
                continue
            match = re.fullmatch(r"set (\w+) \[expr \{(\d+) \* \$(\w+)\}\]", line)
            if match and match.group(3) in values:
                values[match.group(1)] = int(match.group(2)) * values[match.group(3)]
                continue
            sys.exit(f"clock_periods: {path}:{number}: cannot read '{line}'")
    for name in ("core_period", "axi_period"):
        if name not in values:
            sys.exit(f"clock_periods: {path} sets no {name}")
    return {"clk": values["core_period"] / 1000, "axi_clk": values["axi_period"] / 1000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a JSON file differs, and write nothing")
    args = parser.parse_args()

    periods = read_periods(os.path.join(ROOT, "constraints/clocks.tcl"))
    stale = []
    for name in DESIGNS:
        path = os.path.join(ROOT, name)
        with open(path) as text:
            original = text.read()
        design = json.loads(original)
        for clock in design["clocks"]:
            if clock["port"] not in periods:
                sys.exit(f"clock_periods: {name} has a clock {clock['port']} that clocks.tcl does not set")
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
        updated = json.dumps(design, indent=2) + "\n"
        if updated != original:
            stale.append(name)
            if not args.check:
                with open(path, "w") as text:
                    text.write(updated)
    for name in stale:
        print(f"clock_periods: {name} {'differs from' if args.check else 'rewritten from'} constraints/clocks.tcl")
    if args.check and stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
