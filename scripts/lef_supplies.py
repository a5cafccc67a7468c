#!/usr/bin/env python3
"""Supply pins of a block's abstract: shapes per layer, and the layers they must reach."""

import argparse
import sys
from collections import Counter

import lef_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--require", nargs="+", required=True, help="layers that every supply pin must have")
    args = parser.parse_args()

    block = lef_pins.read(args.lef)
    supplies = [pin for pin in block.pins.values() if pin.use in ("POWER", "GROUND")]
    missing = []
    for net in ("VDD", "VSS"):
        pin = block.pins.get(net)
        if pin is None or pin.use not in ("POWER", "GROUND"):
            missing.append(f"no supply pin {net}")
            continue
        layers = Counter(shape[0] for shape in pin.shapes)
        print(f"{block.name} {net} ({pin.use.lower()}): "
              + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
        for layer in args.require:
            if not layers[layer]:
                missing.append(f"{net} has no shape on {layer}")
    if len(supplies) != 2:
        missing.append(f"{len(supplies)} supply pins, expected VDD and VSS")
    for problem in missing:
        print(f"lef_supplies: {block.name}: {problem}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
