#!/usr/bin/env python3
"""Fail unless two DEFs hold the same special nets, shape for shape."""

import argparse
import sys


def special_nets(path):
    """Statements of the SPECIALNETS section, whitespace folded."""
    statements = []
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "SPECIALNETS":
                    inside = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                return statements
            current.extend(words)
            if words[-1] == ";":
                statements.append(" ".join(current))
                current = []
    sys.exit(f"same_special_nets: FAIL, {path} has no complete SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base = special_nets(args.base)
    changed = special_nets(args.changed)
    nets = sum(statement.startswith("- ") for statement in base)
    if not nets:
        sys.exit(f"same_special_nets: FAIL, no special net in {args.base}")
    if base != changed:
        for index, (old, new) in enumerate(zip(base, changed)):
            if old != new:
                print(f"statement {index} differs:\n  base:    {old[:300]}\n  changed: {new[:300]}")
                break
        print(f"base {len(base)} statements, changed {len(changed)}")
        sys.exit("same_special_nets: FAIL, the special nets differ")
    shapes = sum(statement.count("+ ROUTED") + statement.count(" NEW ") for statement in base)
    print(f"same_special_nets: PASS, {nets} special nets with {shapes} routed shapes are identical")


if __name__ == "__main__":
    main()
