#!/usr/bin/env python3
"""Design description of the ECO's RTL: design.json with every RTL and bench
file taken from the patched copy."""

import argparse
import json


def moved(path, copy):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project")
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
