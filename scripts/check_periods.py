#!/usr/bin/env python3
"""Hold the clock periods of every built result to the speed grade."""

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def json_periods(path):
    with open(path) as text:
        design = json.load(text)
    found = {}
    for clock in design["clocks"]:
        found[clock["port"]] = (clock["period_ns"], clock["target_ns"])
    return found


def sdc_periods(path):
    found = {}
    with open(path) as text:
        for line in text:
            if "create_clock" not in line:
                continue
            match = re.search(r"-name (\S+) -period ([0-9.]+)", line)
            if not match:
                sys.exit(f"check_periods: {path}: cannot read '{line.strip()}'")
            found[match.group(1)] = float(match.group(2)) / 1000
    return found


def flat_periods(path):
    found = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"check_periods: {path}: cannot read '{line.strip()}'")
            found[fields[1]] = float(fields[2]) / 1000
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clk-ns", type=float, required=True)
    parser.add_argument("--axi-ns", type=float, required=True)
    parser.add_argument("--shift-ns", type=float, required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    args = parser.parse_args()

    func = {"clk": args.clk_ns, "axi_clk": args.axi_ns}
    shift = {"clk": args.shift_ns, "axi_clk": args.shift_ns}
    build = args.build
    checks = []

    # design descriptions, the ECO's included
    for name in ["design.json", "designs/car_tile.json"]:
        checks.append((name, json_periods(os.path.join(ROOT, name)), func, "json"))
    checks.append(("build/eco/design.json", json_periods(os.path.join(build, "eco/design.json")), func, "json"))

    # stand-alone SDCs of the hand-off, as read on the routed layouts
    for level in ["car_tile", "car_top"]:
        for mode, expected in [("func", func), ("shift", shift)]:
            for corner in ["ss", "ff"]:
                path = os.path.join(build, "handoff", level, f"{level}_{mode}_{corner}.sdc")
                checks.append((os.path.relpath(path, build), sdc_periods(path), expected, "sdc"))

    # flat timing across both levels
    for mode, expected in [("func", func), ("shift", shift)]:
        path = os.path.join(build, "flat", f"clocks_{mode}.txt")
        checks.append((os.path.relpath(path, build), flat_periods(path), expected, "flat"))

    failures = 0
    for name, found, expected, kind in checks:
        level_clocks = [clock for clock in expected if clock in found]
        if "clk" not in found:
            print(f"FAIL {name}: no clk")
            failures += 1
            continue
        if "car_tile" in name and "axi_clk" in found:
            print(f"FAIL {name}: the tile has no axi_clk")
            failures += 1
        if "car_tile" not in name and "axi_clk" not in found:
            print(f"FAIL {name}: no axi_clk")
            failures += 1
        for clock in level_clocks:
            values = found[clock] if kind == "json" else (found[clock],)
            good = all(abs(value - expected[clock]) < 5e-4 for value in values)
            shown = " ".join(f"{value:g}" for value in values)
            print(f"{'PASS' if good else 'FAIL'} {name}: {clock} {shown} ns, grade {expected[clock]:g} ns")
            failures += not good
    print(f"check_periods: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
