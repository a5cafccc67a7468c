#!/usr/bin/env python3
"""The tile outline: a fixed width, and the height that the utilization gives.

The width is set by the row of SRAMs. The synthesized cells and SRAMs, at
their LEF sizes, fill the given share of the core, and the core's height is
rounded up to whole rows. The core sits a margin inside the outline, so that
the followpin rails end short of the edge and make no pins there.
"""

import argparse
import math

from lef_sizes import cell_sizes, netlist_area
from netlist_cells import instances

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--width", type=float, required=True, help="outline width in um")
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--margin", type=float, required=True, help="core to outline on every side, in um")
    args = parser.parse_args()

    area = netlist_area(instances(args.netlist), cell_sizes())
    sites = math.ceil(round(args.width / SITE_WIDTH, 6))
    width = sites * SITE_WIDTH
    core_width = width - 2 * args.margin
    rows = math.ceil(area / (args.utilization / 100.0) / core_width / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    height = core_height + 2 * args.margin
    print(f"# {area:.1f} um2 of cells and SRAMs in a core of {core_width:.3f} x {core_height:.3f} um, "
          f"{100.0 * area / (core_width * core_height):.2f}% utilization")
    print(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}")
    print(f"export CORE_AREA = {args.margin:.3f} {args.margin:.3f} {width - args.margin:.3f} {height - args.margin:.3f}")


if __name__ == "__main__":
    main()
