#!/usr/bin/env python3
"""Tile pin order: every signal pin of the abstract at R0 and in each placed copy in the top."""

import argparse
import csv
import sys

import def_reader
import lef_pins

def transform(orientation, x, y, width, height):
    """A point of the block in its placed orientation, from the lower-left corner of the placed outline."""
    if orientation == "R0":
        return x, y
    if orientation == "MY":
        return width - x, y
    if orientation == "MX":
        return x, height - y
    if orientation == "R180":
        return width - x, height - y
    sys.exit(f"pin_order: orientation {orientation} is not handled")


def edge_of(x0, y0, x1, y1, width, height):
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.001 else "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the tile")
    parser.add_argument("top_def", help="routed top DEF that places the copies")
    parser.add_argument("--header", required=True, help="first line of the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = lef_pins.read(args.lef)
    pins = []
    for pin in block.pins.values():
        if pin.use != "SIGNAL":
            continue
        if len(pin.shapes) != 1:
            sys.exit(f"pin_order: {pin.name} has {len(pin.shapes)} shapes, expected one")
        pins.append(pin)

    # order from the south-east corner northwards
    pins.sort(key=lambda pin: (pin.shapes[0][2] + pin.shapes[0][4], pin.name))

    top = def_reader.read(args.top_def)
    copies = sorted((component for component in top.components.values() if component.master == block.name),
                    key=lambda component: component.name)
    if not copies:
        sys.exit(f"pin_order: {args.top_def} places no {block.name}")
    placements = [(block.name, "R0", 0.0, 0.0)]
    placements += [(copy.name, copy.orient, top.um(copy.x), top.um(copy.y)) for copy in copies]

    with open(args.out, "w", newline="") as out:
        out.write(args.header.rstrip("\n") + "\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["placement", "orientation", "order", "pin", "direction", "layer", "edge", "x_um", "y_um"])
        for name, orientation, origin_x, origin_y in placements:
            for order, pin in enumerate(pins):
                layer, x0, y0, x1, y1 = pin.shapes[0]
                ax, ay = transform(orientation, x0, y0, block.width, block.height)
                bx, by = transform(orientation, x1, y1, block.width, block.height)
                x0, x1 = sorted((ax, bx))
                y0, y1 = sorted((ay, by))
                edge = edge_of(x0, y0, x1, y1, block.width, block.height)
                table.writerow([name, orientation, order, pin.name, pin.direction.lower(), layer, edge,
                                f"{origin_x + (x0 + x1) / 2:.3f}", f"{origin_y + (y0 + y1) / 2:.3f}"])
    print(f"pin_order: {len(pins)} pins in {len(placements)} placements ({', '.join(p[0] for p in placements)})")


if __name__ == "__main__":
    main()
