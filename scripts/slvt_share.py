#!/usr/bin/env python3
"""Fail when more than the allowed share of cells is SLVT."""

import argparse
import re
import sys

from netlist_cells import instances

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = [master for _, master in instances(args.netlist) if not PHYSICAL.match(master)]
    if not masters:
        sys.exit(f"slvt_share: no cells in {args.netlist}")
    slvt = sum(1 for master in masters if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(masters)
    print(f"slvt_share: {slvt} of {len(masters)} cells are SLVT ({share:.1f}%, limit {args.limit:.0f}%)")
    if share > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
