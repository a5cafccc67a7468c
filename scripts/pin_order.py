#!/usr/bin/env python3
"""Tile pin order from its abstract: every signal pin from the south-east corner northwards."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the tile")
    args = parser.parse_args()

    pins = []
    macro_width = None
    name = None
    direction = None
    use = None
    layer = None
    with open(args.lef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and macro_width is None:
                macro_width = float(words[1])
            elif words[0] == "PIN":
                name, direction, use, layer = words[1], None, "SIGNAL", None
            elif words[0] == "DIRECTION" and name:
                direction = words[1]
            elif words[0] == "USE" and name:
                use = words[1]
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and use == "SIGNAL" and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins.append((name, direction, layer, (x0 + x1) / 2, (y0 + y1) / 2))
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

    if not pins or macro_width is None:
        sys.exit("pin_order: no signal pins found in " + args.lef)
    print("order,pin,direction,layer,edge,offset_um")
    for order, (pin, direction, layer, x, y) in enumerate(sorted(pins, key=lambda pin: pin[4])):
        edge = "east" if abs(x - macro_width) < 1.0 else "other"
        print(f"{order},{pin},{direction},{layer},{edge},{y:.3f}")


if __name__ == "__main__":
    main()
