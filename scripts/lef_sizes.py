"""Cell and macro sizes from the ASAP7 LEF files of the flow."""

import glob
import os
import sys


def cell_sizes():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(lef_dir, "fakeram_256x*.lef"))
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
    if not sizes:
        sys.exit(f"no LEF under {lef_dir}")
    return sizes


def netlist_area(instances, sizes):
    area = 0.0
    for name, master in instances:
        if master not in sizes:
            sys.exit(f"{master} of {name} has no LEF size")
        width, height = sizes[master]
        area += width * height
    return area
