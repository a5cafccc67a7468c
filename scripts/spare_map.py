#!/usr/bin/env python3
"""Spare-cell map of a routed DEF: each group's count, kinds and place, and the
utilization with and without the spares."""

import argparse
import collections
import re
import sys

import def_reader
import lef_sizes

SPARE = re.compile(r"^spare_([a-z]+\d+)_(\w+?)_(\d+)$")
NOT_PLACED_AREA = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    args = parser.parse_args()

    design = def_reader.read(args.def_file)
    sizes = lef_sizes.cell_sizes()
    blocks = lef_macro_sizes(args.lef)
    sizes.update(blocks)
    hardened = set(blocks)

    groups = collections.OrderedDict()
    placed_area = 0.0
    spare_area = 0.0
    for component in design.components.values():
        if NOT_PLACED_AREA.match(component.master):
            continue
        if component.master not in sizes:
            sys.exit(f"spare_map: {component.master} of {component.name} has no LEF size")
        width, height = sizes[component.master]
        placed_area += width * height
        match = SPARE.match(component.name)
        if not match:
            continue
        spare_area += width * height
        group = groups.setdefault(match.group(1), {"kinds": collections.Counter(), "x": [], "y": []})
        group["kinds"][match.group(2)] += 1
        group["x"].append(design.um(component.x))
        group["y"].append(design.um(component.y))
    if not groups:
        sys.exit(f"spare_map: no spare cell in {args.def_file}")

    # Core box around the rows and the macros, as the router's own utilization
    # figure takes it, with the macros counted as placed area
    heights = sorted({y for _, y, _, _ in design.rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    boxes = [(x, y, x + count * step, y + pitch) for x, y, count, step in design.rows]
    for component in design.components.values():
        if component.master.startswith("fakeram") or component.master in hardened:
            width, height = sizes[component.master]
            if component.orient in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            boxes.append((component.x, component.y, component.x + round(width * design.units),
                          component.y + round(height * design.units)))
    x_min, y_min = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x_max, y_max = max(box[2] for box in boxes), max(box[3] for box in boxes)
    core_area = design.um(x_max - x_min) * design.um(y_max - y_min)

    print(f"{'group':<14} {'cells':>5} {'x um':>7} {'y um':>7}  kinds")
    total = 0
    for name, group in groups.items():
        count = sum(group["kinds"].values())
        total += count
        kinds = " ".join(f"{'input tie' if kind == 'tie' else kind} {number}"
                         for kind, number in sorted(group["kinds"].items()))
        print(f"{name:<14} {count:>5} {sum(group['x']) / count:>7.1f} {sum(group['y']) / count:>7.1f}  {kinds}")
    print(f"spare cells {total} of {len(design.components)} components, {spare_area:.1f} um2")
    print(f"utilization {100 * placed_area / core_area:.1f}% with the spares, "
          f"{100 * (placed_area - spare_area) / core_area:.1f}% without, of {core_area:.1f} um2")


if __name__ == "__main__":
    main()
