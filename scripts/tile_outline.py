#!/usr/bin/env python3
"""The tile outline from its width and height, with the core a margin inside it.

The height must keep the east-edge pins on the top's tracks in mirrored
copies, and the width must be a whole number of sites. The core sits a margin
inside the outline, so that the followpin rails end short of the edge and make
no pins there. The utilization of the synthesized cells and SRAMs, at their
LEF sizes, is printed for the record; the floorplan check judges it.
"""

import argparse
import sys

from lef_sizes import cell_sizes, netlist_area
from netlist_cells import instances
from tracks import NM, common_pitch, platform_tracks

SITE_WIDTH = 54
ROW_HEIGHT = 270
CHANNEL = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--width", type=float, required=True, help="outline width in um")
    parser.add_argument("--height", type=float, required=True, help="outline height in um")
    parser.add_argument("--margin", type=float, required=True, help="core to outline on every side, in um")
    parser.add_argument("--pin-layers", required=True, help="layers of the east-edge pins")
    args = parser.parse_args()

    width = round(args.width * NM)
    height = round(args.height * NM)
    margin = round(args.margin * NM)
    if width % SITE_WIDTH:
        sys.exit(f"tile_outline: a width of {args.width} um is not a whole number of sites")
    if (height - 2 * margin) % ROW_HEIGHT:
        sys.exit(f"tile_outline: a height of {args.height} um leaves no whole number of rows")

    # A pin at y lands at Y + H - y in a mirrored copy at Y. With Y on the grid
    # of every pitch and y on a track, that is a track only if H - 2 * offset
    # is a whole number of pitches.
    tracks = platform_tracks()
    layers = args.pin_layers.split()
    grid = common_pitch([ROW_HEIGHT] + [pitch for layer in layers for _, pitch in tracks[layer]["y"]])
    for layer in layers:
        offset, pitch = tracks[layer]["y"][0]
        if (height - 2 * offset) % pitch:
            good = [h for h in range(height - grid, height + grid + 1, ROW_HEIGHT)
                    if (h - 2 * offset) % pitch == 0 and (h - 2 * margin) % ROW_HEIGHT == 0]
            sys.exit(f"tile_outline: mirrored copies put {layer} pins off track at a height of {args.height} um; "
                     f"heights near it that keep them on: {', '.join(f'{h / NM:.2f}' for h in good)}")

    area = netlist_area(instances(args.netlist), cell_sizes())
    core_height = (height - 2 * margin) / NM
    width = width / NM
    core_width = width - 2 * args.margin
    column = 2 * args.height + CHANNEL - 2 * width
    print(f"# {area:.1f} um2 of cells and SRAMs in a core of {core_width:.3f} x {core_height:.3f} um, "
          f"{100.0 * area / (core_width * core_height):.2f}% utilization")
    print(f"# pins on {' '.join(layers)} stay on track in every orientation for copies placed on a "
          f"{grid / NM:.2f} um grid; with a {CHANNEL:g} um plain channel the top's central column is {column:.2f} um")
    print(f"export DIE_AREA = 0 0 {width:.3f} {args.height:.3f}")
    print(f"export CORE_AREA = {args.margin:.3f} {args.margin:.3f} {width - args.margin:.3f} "
          f"{args.height - args.margin:.3f}")


if __name__ == "__main__":
    main()
