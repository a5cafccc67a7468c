#!/usr/bin/env python3
"""Cell count and area of a netlist, with flops counted at their scan twin's size."""

import argparse
import re
import sys

from liberty_area import cell_areas
from netlist_cells import instances

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block, counted apart and not as cells")
    args = parser.parse_args()

    areas = cell_areas()
    counts = {"cells": 0, "flops": 0, "scan_flops": 0, "clock_gates": 0, "macros": 0, "blocks": 0, "slvt": 0}
    area = 0.0
    scan_area = 0.0
    for _, master in instances(args.netlist):
        if PHYSICAL.match(master):
            continue
        if master in args.block:
            counts["blocks"] += 1
            continue
        if master not in areas:
            sys.exit(f"cell_count: {master} has no Liberty area")
        counts["cells"] += 1
        area += areas[master]
        twin = master
        flop = re.match(r"^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$", master)
        if flop:
            counts["flops"] += 1
            twin = f"SDF{flop.group(1)}{flop.group(2)}_{flop.group(3)}"
        elif master.startswith("SDF"):
            counts["scan_flops"] += 1
        elif master.startswith("ICG"):
            counts["clock_gates"] += 1
        elif master.startswith("fakeram"):
            counts["macros"] += 1
        if master.endswith("_SL"):
            counts["slvt"] += 1
        scan_area += areas[twin]

    for key, value in counts.items():
        print(f"{key} {value}")
    print(f"area_um2 {area:.1f}")
    print(f"area_with_scan_um2 {scan_area:.1f}")


if __name__ == "__main__":
    main()
