#!/usr/bin/env python3
"""Check that a block's signal pins sit on the top's tracks in all four orientations."""

import argparse
import sys

import def_reader
from tracks import NM, common_pitch, on_track, platform_tracks

ROW_HEIGHT = 270
ORIENTATIONS = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    args = parser.parse_args()

    tracks = platform_tracks()
    design = def_reader.read(args.def_file)
    scale = NM / design.units
    width = round((design.die[2] - design.die[0]) * scale)
    height = round((design.die[3] - design.die[1]) * scale)

    # centre lines across each pin's routing direction
    pins = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for (layer, x0, y0, x1, y1), (x, y) in zip(pin.layers, pin.places):
            horizontal = (x1 - x0) >= (y1 - y0)
            axis = "y" if horizontal else "x"
            centre = round(((y + (y0 + y1) / 2) if horizontal else (x + (x0 + x1) / 2)) * scale)
            pins.append((pin.name, layer, axis, centre))
    if not pins:
        sys.exit(f"pin_tracks: no signal pins in {args.def_file}")

    layers = sorted({layer for _, layer, _, _ in pins})
    grid = common_pitch([ROW_HEIGHT] + [pitch for layer in layers for axis in "xy" for _, pitch in tracks[layer][axis]])
    print(f"pin_tracks: {len(pins)} pin shapes on {' '.join(layers)}, block {width / NM:.3f} x {height / NM:.3f} um, "
          f"copies placed on a {grid / NM:.2f} um grid")

    # A copy at origin (X, Y) on the grid maps y to Y + y, or to Y + H - y
    # when flipped about the x axis.
    failed = 0
    for name, (flip_x, flip_y) in ORIENTATIONS.items():
        missed = []
        for pin, layer, axis, centre in pins:
            flipped = flip_x if axis == "x" else flip_y
            size = width if axis == "x" else height
            position = size - centre if flipped else centre
            if not on_track(position, tracks[layer][axis]):
                missed.append((pin, layer))
        good = not missed
        failed += not good
        detail = f"{len(pins) - len(missed)} of {len(pins)} on track"
        if missed:
            per_layer = {}
            for _, layer in missed:
                per_layer[layer] = per_layer.get(layer, 0) + 1
            detail += ", off track: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(per_layer.items()))
            detail += f", such as {missed[0][0]}"
        print(f"{'PASS' if good else 'FAIL'} orientation {name}: {detail}")
    print(f"pin_tracks: {failed} of 4 orientations failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
