#!/usr/bin/env python3
"""File list of car_top for the project's own simulations."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from sim_scan_prepare import INSTANCE, kit_cells, simulation_netlist

MODELS = [
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
]


def tile_file(path):
    """car_tile and every module below it, which a tile netlist replaces."""
    name = os.path.basename(path)
    return name == "car_tile.sv" or name.startswith("car_tile_")


def gate_tiles(netlist, kit, work):
    """Cell models and the tile netlist, written into work for the simulator."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells, cell_names = kit_cells(kit)
    text = simulation_netlist(netlist)
    (work / "cells.v").write_text(cells)
    (work / "car_tile.v").write_text(text)
    defined = set(cell_names) | set(re.findall(r"^module\s+(\w+)", text, re.M))
    defined |= {"ICGx1_ASAP7_75t_R", "fakeram_256x128", "fakeram_256x64"}
    unknown = sorted(set(INSTANCE.findall(text)) - {"module"} - defined)
    if unknown:
        sys.exit(f"sim_files: no model for {', '.join(unknown)}")
    if "car_tile" not in defined:
        sys.exit(f"sim_files: {netlist} holds no module car_tile")
    return str(work / "cells.v"), str(work / "car_tile.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", action="append", default=[], help="bench file, after the design")
    parser.add_argument("--gates", metavar="TILE_NETLIST", help="netlist that stands in for every tile")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models, with --gates")
    parser.add_argument("--work", help="folder for the cell models and the netlist's copy, with --gates")
    parser.add_argument("standins", nargs="*", help="files that replace the design files of their names")
    args = parser.parse_args()
    if args.gates and not args.work:
        parser.error("--gates needs --work")

    standins = {os.path.basename(path): path for path in args.standins}
    lines = ["+incdir+tests"] + MODELS
    design_files = json.load(open(args.design))["files"]
    if args.gates:
        cells, tile = gate_tiles(args.gates, args.kit, args.work)
        lines.append(cells)
        design_files = [path for path in design_files if not tile_file(path)]
    for path in design_files:
        lines.append(standins.pop(os.path.basename(path), path))
    if standins:
        sys.exit(f"sim_files: no design file named {', '.join(sorted(standins))}")
    if args.gates:
        lines.append(tile)
    lines += args.bench
    print("\n".join(lines))


if __name__ == "__main__":
    main()
