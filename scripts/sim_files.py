#!/usr/bin/env python3
"""File list of car_top for the project's own simulations."""

import argparse
import json
import os
import sys

MODELS = [
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", action="append", default=[], help="bench file, after the design")
    parser.add_argument("standins", nargs="*", help="files that replace the design files of their names")
    args = parser.parse_args()

    standins = {os.path.basename(path): path for path in args.standins}
    lines = ["+incdir+tests"] + MODELS
    for path in json.load(open(args.design))["files"]:
        lines.append(standins.pop(os.path.basename(path), path))
    if standins:
        sys.exit(f"sim_files: no design file named {', '.join(sorted(standins))}")
    lines += args.bench
    print("\n".join(lines))


if __name__ == "__main__":
    main()
